package secded_pkg;

  // code position of data bit index: the integers from 3 upwards that are not powers of two
  function automatic logic [5:0] data_position(input int index);
    int found;
    data_position = '0;
    found = 0;
    for (int value = 3; value < 64; value++) begin
      if ((value & (value - 1)) != 0) begin
        if (found == index) begin
          data_position = value[5:0];
        end
        found = found + 1;
      end
    end
  endfunction

  // data bits covered by check bit k
  function automatic logic [31:0] check_mask(input int check_bit);
    logic [5:0] position;
    check_mask = '0;
    for (int index = 0; index < 32; index++) begin
      position = data_position(index);
      check_mask[index] = position[check_bit];
    end
  endfunction

endpackage
