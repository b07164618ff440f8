// ============================================================================
// clock_source.sv  Free-running clock with a settable period
// ============================================================================

module clock_source (
  input  logic enable,
  input  real  period_ns,
  input  real  start_ns,
  output logic clock
);

  // The period is read every half cycle, so a change takes effect at once
  initial begin
    clock = 1'b0;
    wait (enable);
    #(start_ns);
    forever begin
      clock = 1'b1;
      #(period_ns / 2.0);
      clock = 1'b0;
      #(period_ns / 2.0);
    end
  end

endmodule
