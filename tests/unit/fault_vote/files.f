rtl/top/majority_vote.sv
rtl/top/fault_collector.sv
tests/unit/fault_vote/tb_fault_vote.sv
