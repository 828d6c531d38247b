// solver-chosen values and the previous solver step, which the SystemVerilog reader cannot express
module step_delay (
  input      d,
  output reg q
);

  initial q = 1'b0;

  always @($global_clock) q <= d;

endmodule

module free_bit (
  output value
);

  assign value = $anyseq;

endmodule
