`timescale 1ns/10ps

// the bond pad is metal alone, and the kit has no model of it
module bondpad_70x70 (
  input wire pad
);
endmodule
