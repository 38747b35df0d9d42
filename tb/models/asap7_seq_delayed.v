// Sequential ASAP7 cells with a clock-to-output delay

// Each wrapper runs the kit cell of the same name and delays its output by
// 10 ps. In a zero-delay netlist a flop behind clock buffers or a clock gate
// otherwise samples its neighbour's new output in the same time step.

`timescale 1ns/1ps

module DFFASRHQNx1_ASAP7_75t_R_delayed (QN, D, RESETN, SETN, CLK);
  output QN;
  input D, RESETN, SETN, CLK;

  wire QN_undelayed;

  DFFASRHQNx1_ASAP7_75t_R twin (.QN(QN_undelayed), .D(D), .RESETN(RESETN), .SETN(SETN), .CLK(CLK));

  assign #0.010 QN = QN_undelayed;

endmodule

module DFFHQNx1_ASAP7_75t_R_delayed (QN, D, CLK);
  output QN;
  input D, CLK;

  wire QN_undelayed;

  DFFHQNx1_ASAP7_75t_R twin (.QN(QN_undelayed), .D(D), .CLK(CLK));

  assign #0.010 QN = QN_undelayed;

endmodule

module DFFHQNx2_ASAP7_75t_R_delayed (QN, D, CLK);
  output QN;
  input D, CLK;

  wire QN_undelayed;

  DFFHQNx2_ASAP7_75t_R twin (.QN(QN_undelayed), .D(D), .CLK(CLK));

  assign #0.010 QN = QN_undelayed;

endmodule

module DFFHQNx3_ASAP7_75t_R_delayed (QN, D, CLK);
  output QN;
  input D, CLK;

  wire QN_undelayed;

  DFFHQNx3_ASAP7_75t_R twin (.QN(QN_undelayed), .D(D), .CLK(CLK));

  assign #0.010 QN = QN_undelayed;

endmodule

module DFFHQx4_ASAP7_75t_R_delayed (Q, D, CLK);
  output Q;
  input D, CLK;

  wire Q_undelayed;

  DFFHQx4_ASAP7_75t_R twin (.Q(Q_undelayed), .D(D), .CLK(CLK));

  assign #0.010 Q = Q_undelayed;

endmodule

module DFFLQNx1_ASAP7_75t_R_delayed (QN, D, CLK);
  output QN;
  input D, CLK;

  wire QN_undelayed;

  DFFLQNx1_ASAP7_75t_R twin (.QN(QN_undelayed), .D(D), .CLK(CLK));

  assign #0.010 QN = QN_undelayed;

endmodule

module DFFLQNx2_ASAP7_75t_R_delayed (QN, D, CLK);
  output QN;
  input D, CLK;

  wire QN_undelayed;

  DFFLQNx2_ASAP7_75t_R twin (.QN(QN_undelayed), .D(D), .CLK(CLK));

  assign #0.010 QN = QN_undelayed;

endmodule

module DFFLQNx3_ASAP7_75t_R_delayed (QN, D, CLK);
  output QN;
  input D, CLK;

  wire QN_undelayed;

  DFFLQNx3_ASAP7_75t_R twin (.QN(QN_undelayed), .D(D), .CLK(CLK));

  assign #0.010 QN = QN_undelayed;

endmodule

module DFFLQx4_ASAP7_75t_R_delayed (Q, D, CLK);
  output Q;
  input D, CLK;

  wire Q_undelayed;

  DFFLQx4_ASAP7_75t_R twin (.Q(Q_undelayed), .D(D), .CLK(CLK));

  assign #0.010 Q = Q_undelayed;

endmodule

module DHLx1_ASAP7_75t_R_delayed (Q, D, CLK);
  output Q;
  input D, CLK;

  wire Q_undelayed;

  DHLx1_ASAP7_75t_R twin (.Q(Q_undelayed), .D(D), .CLK(CLK));

  assign #0.010 Q = Q_undelayed;

endmodule

module DHLx2_ASAP7_75t_R_delayed (Q, D, CLK);
  output Q;
  input D, CLK;

  wire Q_undelayed;

  DHLx2_ASAP7_75t_R twin (.Q(Q_undelayed), .D(D), .CLK(CLK));

  assign #0.010 Q = Q_undelayed;

endmodule

module DHLx3_ASAP7_75t_R_delayed (Q, D, CLK);
  output Q;
  input D, CLK;

  wire Q_undelayed;

  DHLx3_ASAP7_75t_R twin (.Q(Q_undelayed), .D(D), .CLK(CLK));

  assign #0.010 Q = Q_undelayed;

endmodule

module DLLx1_ASAP7_75t_R_delayed (Q, D, CLK);
  output Q;
  input D, CLK;

  wire Q_undelayed;

  DLLx1_ASAP7_75t_R twin (.Q(Q_undelayed), .D(D), .CLK(CLK));

  assign #0.010 Q = Q_undelayed;

endmodule

module DLLx2_ASAP7_75t_R_delayed (Q, D, CLK);
  output Q;
  input D, CLK;

  wire Q_undelayed;

  DLLx2_ASAP7_75t_R twin (.Q(Q_undelayed), .D(D), .CLK(CLK));

  assign #0.010 Q = Q_undelayed;

endmodule

module DLLx3_ASAP7_75t_R_delayed (Q, D, CLK);
  output Q;
  input D, CLK;

  wire Q_undelayed;

  DLLx3_ASAP7_75t_R twin (.Q(Q_undelayed), .D(D), .CLK(CLK));

  assign #0.010 Q = Q_undelayed;

endmodule

module SDFHx1_ASAP7_75t_R_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;

  wire QN_undelayed;

  SDFHx1_ASAP7_75t_R twin (.QN(QN_undelayed), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.010 QN = QN_undelayed;

endmodule

module SDFHx2_ASAP7_75t_R_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;

  wire QN_undelayed;

  SDFHx2_ASAP7_75t_R twin (.QN(QN_undelayed), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.010 QN = QN_undelayed;

endmodule

module SDFHx3_ASAP7_75t_R_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;

  wire QN_undelayed;

  SDFHx3_ASAP7_75t_R twin (.QN(QN_undelayed), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.010 QN = QN_undelayed;

endmodule

module SDFHx4_ASAP7_75t_R_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;

  wire QN_undelayed;

  SDFHx4_ASAP7_75t_R twin (.QN(QN_undelayed), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.010 QN = QN_undelayed;

endmodule

module SDFLx1_ASAP7_75t_R_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;

  wire QN_undelayed;

  SDFLx1_ASAP7_75t_R twin (.QN(QN_undelayed), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.010 QN = QN_undelayed;

endmodule

module SDFLx2_ASAP7_75t_R_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;

  wire QN_undelayed;

  SDFLx2_ASAP7_75t_R twin (.QN(QN_undelayed), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.010 QN = QN_undelayed;

endmodule

module SDFLx3_ASAP7_75t_R_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;

  wire QN_undelayed;

  SDFLx3_ASAP7_75t_R twin (.QN(QN_undelayed), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.010 QN = QN_undelayed;

endmodule

module SDFLx4_ASAP7_75t_R_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;

  wire QN_undelayed;

  SDFLx4_ASAP7_75t_R twin (.QN(QN_undelayed), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.010 QN = QN_undelayed;

endmodule
