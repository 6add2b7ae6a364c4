// SRAM clock gate enables

  // The banks' gates are not forced on in reset, so their enables must be known from the
  // second clk edge after the core reset ends. +gate_check_from=N checks from clk cycle N.
  localparam int GATES = 8;

  wire [GATES-1:0] gate_enables = {
    harness.dut.\u_front/u_cov_store/u_bank_7.u_gate.u_icg .ENA,
    harness.dut.\u_front/u_cov_store/u_bank_6.u_gate.u_icg .ENA,
    harness.dut.\u_front/u_cov_store/u_bank_5.u_gate.u_icg .ENA,
    harness.dut.\u_front/u_cov_store/u_bank_4.u_gate.u_icg .ENA,
    harness.dut.\u_front/u_cov_store/u_bank_3.u_gate.u_icg .ENA,
    harness.dut.\u_front/u_cov_store/u_bank_2.u_gate.u_icg .ENA,
    harness.dut.\u_front/u_cov_store/u_bank_1.u_gate.u_icg .ENA,
    harness.dut.\u_front/u_cov_store/u_bank_0.u_gate.u_icg .ENA
  };
  int gate_check_from = -1;
  int gate_samples = 0;
  int gate_unknown [GATES];
  int gate_first_unknown [GATES];

  initial begin
    void'($value$plusargs("gate_check_from=%d", gate_check_from));
    for (int index = 0; index < GATES; index++) begin
      gate_unknown[index] = 0;
      gate_first_unknown[index] = -1;
    end
  end

  always @(negedge clk) begin
    if (checking && cycle >= (gate_check_from >= 0 ? gate_check_from : core_reset_end + 2)) begin
      gate_samples++;
      for (int index = 0; index < GATES; index++) begin
        if ($isunknown(gate_enables[index])) begin
          if (gate_unknown[index] == 0) begin
            gate_first_unknown[index] = cycle;
          end
          gate_unknown[index]++;
        end
      end
    end
  end

  // Print one line a gate and count the failures
  function automatic int report_gate_enables();
    int failures = 0;
    for (int index = 0; index < GATES; index++) begin
      if (gate_samples == 0 || gate_unknown[index] > 0) begin
        failures++;
        $display("bank %0d gate enable: FAIL, unknown in %0d of %0d samples, first in clk cycle %0d",
                 index, gate_unknown[index], gate_samples, gate_first_unknown[index]);
      end else begin
        $display("bank %0d gate enable: PASS, known in all %0d samples", index, gate_samples);
      end
    end
    return failures;
  endfunction
