module merlot_dce (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        br0_valid,
  input  logic [9:0]  br0_i,
  input  logic [9:0]  br0_q,
  input  logic        br1_valid,
  input  logic [9:0]  br1_i,
  input  logic [9:0]  br1_q,

  output logic        out_valid,
  output logic [11:0] out_i,
  output logic [11:0] out_q,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
