// ============================================================================
// rtl_equiv_cells.v
// Register models of the kit for checks/rtl_equiv
// ============================================================================

// Each flop keeps its state in IQ, the true value of D, so that the check
// names a netlist register NAME_reg.IQ. The kit's ff groups store the
// inverse (IQN), and the check compares every used cell's group with these
// models. Copies for the L and SL libraries are written at run time.

// ----------------------------------------------------------------------------
// Flops
// ----------------------------------------------------------------------------

module DFFHQNx1_ASAP7_75t_R (input CLK, input D, output QN);
  reg IQ;
  always @(posedge CLK) IQ <= D;
  assign QN = ~IQ;
endmodule

module DFFHQNx2_ASAP7_75t_R (input CLK, input D, output QN);
  reg IQ;
  always @(posedge CLK) IQ <= D;
  assign QN = ~IQ;
endmodule

module DFFHQNx3_ASAP7_75t_R (input CLK, input D, output QN);
  reg IQ;
  always @(posedge CLK) IQ <= D;
  assign QN = ~IQ;
endmodule

// SETN wins when both are low (clear_preset_var1 L)
module DFFASRHQNx1_ASAP7_75t_R (input CLK, input D, input RESETN, input SETN, output QN);
  reg IQ;
  always @(posedge CLK or negedge SETN or negedge RESETN)
    if (!SETN) IQ <= 1'b1;
    else if (!RESETN) IQ <= 1'b0;
    else IQ <= D;
  assign QN = ~IQ;
endmodule

// ----------------------------------------------------------------------------
// Scan flops
// ----------------------------------------------------------------------------

module SDFHx1_ASAP7_75t_R (input CLK, input D, input SE, input SI, output QN);
  reg IQ;
  always @(posedge CLK) IQ <= SE ? SI : D;
  assign QN = ~IQ;
endmodule

module SDFHx2_ASAP7_75t_R (input CLK, input D, input SE, input SI, output QN);
  reg IQ;
  always @(posedge CLK) IQ <= SE ? SI : D;
  assign QN = ~IQ;
endmodule

module SDFHx3_ASAP7_75t_R (input CLK, input D, input SE, input SI, output QN);
  reg IQ;
  always @(posedge CLK) IQ <= SE ? SI : D;
  assign QN = ~IQ;
endmodule

module SDFHx4_ASAP7_75t_R (input CLK, input D, input SE, input SI, output QN);
  reg IQ;
  always @(posedge CLK) IQ <= SE ? SI : D;
  assign QN = ~IQ;
endmodule

// ----------------------------------------------------------------------------
// Clock gates
// ----------------------------------------------------------------------------

// Kept as boxes. The check turns each into an enable (ENA or SE) on the
// flops behind it, in the RTL and in the netlist alike.
(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule

(* blackbox *)
module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule

(* blackbox *)
module ICGx3_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule

(* blackbox *)
module ICGx4_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule

(* blackbox *)
module ICGx5_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
