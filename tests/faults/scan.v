module bcp (core_clk,
    core_rst_n,
    hclk,
    hresetn,
    s_in_data,
    s_in_valid,
    s_in_ready,
    r_out_data,
    r_out_valid,
    r_out_last,
    r_out_ready,
    hsel,
    haddr,
    htrans,
    hwrite,
    hsize,
    hwdata,
    hready,
    hrdata,
    hreadyout,
    hresp,
    irq,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input hclk;
 input hresetn;
 input [63:0] s_in_data;
 input s_in_valid;
 output s_in_ready;
 output [63:0] r_out_data;
 output r_out_valid;
 output r_out_last;
 input r_out_ready;
 input hsel;
 input [12:0] haddr;
 input [1:0] htrans;
 input hwrite;
 input [2:0] hsize;
 input [31:0] hwdata;
 input hready;
 output [31:0] hrdata;
 output hreadyout;
 output hresp;
 output irq;
 input scan_en;
 input test_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire _00_;
 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;
 wire _06_;
 wire _07_;
 wire _08_;
 wire _09_;
 wire net12;

 SDFHx1_ASAP7_75t_L \gen_lane[0].u_lane/m1_a[0][0]$_DFF_P_  (.CLK(core_clk),
    .D(s_in_data[0]),
    .QN(_00_),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \gen_lane[0].u_lane/m1_a[0][1]$_DFF_P_  (.CLK(core_clk),
    .D(s_in_data[1]),
    .QN(_01_),
    .SE(scan_en),
    .SI(_00_));
 HB1xp67_ASAP7_75t_L hold12 (.A(_01_),
    .Y(net12));
 SDFHx1_ASAP7_75t_L \gen_lane[0].u_lane/m1_a[0][2]$_DFF_P_  (.CLK(core_clk),
    .D(s_in_data[2]),
    .QN(_02_),
    .SE(scan_en),
    .SI(net12));
 SDFHx1_ASAP7_75t_L \gen_lane[0].u_lane/m1_a[0][3]$_DFF_P_  (.CLK(core_clk),
    .D(s_in_data[3]),
    .QN(_03_),
    .SE(scan_en),
    .SI(_02_));
 AND2x2_ASAP7_75t_L scan_out_gate_0 (.A(scan_en),
    .B(_03_),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L \u_stream_out/free_q[0]$_DFF_P_  (.CLK(core_clk),
    .D(r_out_ready),
    .QN(_04_),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \u_stream_out/free_q[1]$_DFF_P_  (.CLK(core_clk),
    .D(_04_),
    .QN(_05_),
    .SE(scan_en),
    .SI(_04_));
 SDFHx1_ASAP7_75t_L \u_stream_out/out_valid_q$_DFF_P_  (.CLK(core_clk),
    .D(_05_),
    .QN(_06_),
    .SE(scan_en),
    .SI(_05_));
 AND2x2_ASAP7_75t_L scan_out_gate_1 (.A(scan_en),
    .B(_06_),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L \u_ahb/irq_q$_DFF_P_  (.CLK(hclk),
    .D(hsel),
    .QN(_07_),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L \u_ahb/hresp_q$_DFF_P_  (.CLK(hclk),
    .D(hwrite),
    .QN(_08_),
    .SE(scan_en),
    .SI(_07_));
 AND2x2_ASAP7_75t_L scan_out_gate_2 (.A(scan_en),
    .B(_08_),
    .Y(scan_out[2]));
 INVx1_ASAP7_75t_L _10_ (.A(_06_),
    .Y(_09_));
 assign r_out_valid = _09_;
endmodule
