// Stimulus of the bench class and the engine outputs that it samples
interface reasm_tb_if;
  import reasm_pkg::*;

  logic core_clk;
  logic hclk;
  logic core_rst_n;
  logic hresetn;

  // ingress
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [DATA_W-1:0] s_axis_tdata;
  logic [KEEP_W-1:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic [S_TUSER_W-1:0] s_axis_tuser;

  // delivery
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [DATA_W-1:0] m_axis_tdata;
  logic [KEEP_W-1:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [M_TUSER_W-1:0] m_axis_tuser;

  // AHB-Lite
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  // a second slave on the bus, which can stretch its own data phase
  logic other_owner;
  logic other_busy;
endinterface
