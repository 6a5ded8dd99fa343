// ----------------------------------------------------------------------
// revision_bit.v
// One metal-programmable bit of the revision field
// ----------------------------------------------------------------------
module revision_bit #(
  parameter VALUE = 1'b0
) (
  output wire value
);

  assign value = VALUE;

endmodule
