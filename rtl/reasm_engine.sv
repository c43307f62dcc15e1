module reasm_engine
  import reasm_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // ingress
  input  logic                        s_axis_tvalid,
  output logic                        s_axis_tready,
  input  logic [DATA_W-1:0]           s_axis_tdata,
  input  logic [KEEP_W-1:0]           s_axis_tkeep,
  input  logic                        s_axis_tlast,
  input  logic [S_TUSER_W-1:0]        s_axis_tuser,

  // delivery
  output logic                        m_axis_tvalid,
  input  logic                        m_axis_tready,
  output logic [DATA_W-1:0]           m_axis_tdata,
  output logic [KEEP_W-1:0]           m_axis_tkeep,
  output logic                        m_axis_tlast,
  output logic [M_TUSER_W-1:0]        m_axis_tuser,

  // AHB-Lite
  input  logic                        hclk,
  input  logic                        hresetn,
  input  logic                        ahb_hsel,
  input  logic [11:0]                 ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  input  logic [31:0]                 ahb_hwdata,
  input  logic                        ahb_hready,
  output logic                        ahb_hreadyout,
  output logic [31:0]                 ahb_hrdata,
  output logic                        ahb_hresp,

  // scan
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [ENGINE_CHAINS-1:0]    scan_in,
  output logic [ENGINE_CHAINS-1:0]    scan_out
);

endmodule
