`timescale 1ns / 1ps

module reset_x_flop_census (
  input logic qn
);

  initial begin
    reset_x_tb.scan_flops++;
  end

  always @(reset_x_tb.census) begin
    if ($isunknown(qn)) begin
      reset_x_tb.unknown_flops++;
    end
  end

endmodule

// SCAN FLOPS OF THE NETLIST
bind SDFHx1_ASAP7_75t_R reset_x_flop_census u_census (.qn (QN));
bind SDFHx2_ASAP7_75t_R reset_x_flop_census u_census (.qn (QN));
bind SDFHx3_ASAP7_75t_R reset_x_flop_census u_census (.qn (QN));
bind SDFHx4_ASAP7_75t_R reset_x_flop_census u_census (.qn (QN));
bind SDFHx1_ASAP7_75t_L reset_x_flop_census u_census (.qn (QN));
bind SDFHx2_ASAP7_75t_L reset_x_flop_census u_census (.qn (QN));
bind SDFHx3_ASAP7_75t_L reset_x_flop_census u_census (.qn (QN));
bind SDFHx4_ASAP7_75t_L reset_x_flop_census u_census (.qn (QN));
