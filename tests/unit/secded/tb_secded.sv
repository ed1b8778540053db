module tb_secded;

  logic [31:0] data;
  logic [6:0]  check;
  logic [38:0] codeword;
  logic [31:0] corrected;
  logic        single_error;
  logic        double_error;

  int          errors;
  int          cases;
  logic [63:0] golden [513];

  secded_encode u_encode (
    .data  (data),
    .check (check)
  );

  secded_decode u_decode (
    .codeword     (codeword),
    .data         (corrected),
    .single_error (single_error),
    .double_error (double_error)
  );

  // reference check bits, from the code's definition
  function automatic logic [6:0] reference_check(input logic [31:0] word);
    logic [6:0] result;
    int position;
    int found;
    result = '0;
    found = 0;
    position = 2;
    while (found < 32) begin
      position++;
      if ((position & (position - 1)) != 0) begin
        for (int k = 0; k < 6; k++) begin
          if (((position >> k) & 1) == 1) begin
            result[k] = result[k] ^ word[found];
          end
        end
        found++;
      end
    end
    result[6] = ^{word, result[5:0]};
    return result;
  endfunction

  task automatic check_word(input logic [31:0] word);
    logic [38:0] clean;
    data = word;
    #1;
    if (check !== reference_check(word)) begin
      $error("encode %h: check %h, expected %h", word, check, reference_check(word));
      errors++;
    end
    clean = {check, word};

    codeword = clean;
    #1;
    cases++;
    if (single_error || double_error || corrected !== word) begin
      $error("clean word %h decoded with single %b double %b", word, single_error, double_error);
      errors++;
    end

    // every single error
    for (int i = 0; i < 39; i++) begin
      codeword = clean ^ (39'd1 << i);
      #1;
      cases++;
      if (!single_error || double_error || corrected !== word) begin
        $error("word %h bit %0d: single %b double %b data %h", word, i, single_error, double_error, corrected);
        errors++;
      end
    end

    // every double error
    for (int i = 0; i < 39; i++) begin
      for (int j = i + 1; j < 39; j++) begin
        codeword = clean ^ (39'd1 << i) ^ (39'd1 << j);
        #1;
        cases++;
        if (single_error || !double_error) begin
          $error("word %h bits %0d %0d: single %b double %b", word, i, j, single_error, double_error);
          errors++;
        end
      end
    end
  endtask

  // a triple error whose syndrome names no position cannot be corrected
  task automatic check_triples(input logic [31:0] word);
    logic [38:0] clean;
    logic [38:0] corrupt;
    logic [6:0]  syndrome;
    data = word;
    #1;
    clean = {check, word};
    for (int i = 0; i < 39; i++) begin
      for (int j = i + 1; j < 39; j++) begin
        for (int k = j + 1; k < 39; k++) begin
          corrupt = clean ^ (39'd1 << i) ^ (39'd1 << j) ^ (39'd1 << k);
          syndrome = reference_check(corrupt[31:0]) ^ corrupt[38:32];
          codeword = corrupt;
          #1;
          if (syndrome[5:0] > 6'd38) begin
            cases++;
            if (single_error || !double_error) begin
              $error("word %h bits %0d %0d %0d: single %b double %b", word, i, j, k, single_error, double_error);
              errors++;
            end
          end
        end
      end
    end
  endtask

  initial begin
    errors = 0;
    cases = 0;
    check_word(32'h0000_0000);
    check_word(32'hffff_ffff);
    check_word(32'ha5a5_5a5a);
    check_word(32'h8000_0001);
    check_word(32'h1234_5678);
    check_word(32'h7fff_8000);
    check_triples(32'h1234_5678);

    // the golden copy written by the reference model uses the same code
    $readmemh("tests/cases/golden.hex", golden);
    for (int a = 1; a <= 512; a++) begin
      data = golden[a][31:0];
      #1;
      cases++;
      if (check !== golden[a][38:32]) begin
        $error("golden address %0d: check %h, model %h", a - 1, check, golden[a][38:32]);
        errors++;
      end
    end

    $display("secded: %0d cases, %0d errors", cases, errors);
    if (errors != 0) begin
      $fatal(1, "secded: FAIL");
    end
    $display("%0d passed, %0d failed", cases - errors, errors);
    $finish;
  end

endmodule
