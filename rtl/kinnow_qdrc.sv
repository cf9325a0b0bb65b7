// Kinnow-QDRC top level

module kinnow_qdrc
  import qdrc_pkg::*;
(
  // clocks, resets and test
  input  logic                       ck_core,
  input  logic                       core_rst_n,
  input  logic                       aclk,
  input  logic                       aresetn,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out,

  // client 0
  input  logic                       cl0_req_valid,
  output logic                       cl0_req_ready,
  input  logic                       cl0_req_write,
  input  logic [ADDR_BITS-1:0]       cl0_req_addr,
  input  logic [DATA_BITS-1:0]       cl0_req_wdata,
  input  logic [TAG_BITS-1:0]        cl0_req_tag,
  output logic                       cl0_rsp_valid,
  input  logic                       cl0_rsp_ready,
  output logic [DATA_BITS-1:0]       cl0_rsp_rdata,
  output logic [TAG_BITS-1:0]        cl0_rsp_tag,
  output logic [1:0]                 cl0_rsp_status,

  // client 1
  input  logic                       cl1_req_valid,
  output logic                       cl1_req_ready,
  input  logic                       cl1_req_write,
  input  logic [ADDR_BITS-1:0]       cl1_req_addr,
  input  logic [DATA_BITS-1:0]       cl1_req_wdata,
  input  logic [TAG_BITS-1:0]        cl1_req_tag,
  output logic                       cl1_rsp_valid,
  input  logic                       cl1_rsp_ready,
  output logic [DATA_BITS-1:0]       cl1_rsp_rdata,
  output logic [TAG_BITS-1:0]        cl1_rsp_tag,
  output logic [1:0]                 cl1_rsp_status,

  // client 2
  input  logic                       cl2_req_valid,
  output logic                       cl2_req_ready,
  input  logic                       cl2_req_write,
  input  logic [ADDR_BITS-1:0]       cl2_req_addr,
  input  logic [DATA_BITS-1:0]       cl2_req_wdata,
  input  logic [TAG_BITS-1:0]        cl2_req_tag,
  output logic                       cl2_rsp_valid,
  input  logic                       cl2_rsp_ready,
  output logic [DATA_BITS-1:0]       cl2_rsp_rdata,
  output logic [TAG_BITS-1:0]        cl2_rsp_tag,
  output logic [1:0]                 cl2_rsp_status,

  // client 3
  input  logic                       cl3_req_valid,
  output logic                       cl3_req_ready,
  input  logic                       cl3_req_write,
  input  logic [ADDR_BITS-1:0]       cl3_req_addr,
  input  logic [DATA_BITS-1:0]       cl3_req_wdata,
  input  logic [TAG_BITS-1:0]        cl3_req_tag,
  output logic                       cl3_rsp_valid,
  input  logic                       cl3_rsp_ready,
  output logic [DATA_BITS-1:0]       cl3_rsp_rdata,
  output logic [TAG_BITS-1:0]        cl3_rsp_tag,
  output logic [1:0]                 cl3_rsp_status,

  // client 4
  input  logic                       cl4_req_valid,
  output logic                       cl4_req_ready,
  input  logic                       cl4_req_write,
  input  logic [ADDR_BITS-1:0]       cl4_req_addr,
  input  logic [DATA_BITS-1:0]       cl4_req_wdata,
  input  logic [TAG_BITS-1:0]        cl4_req_tag,
  output logic                       cl4_rsp_valid,
  input  logic                       cl4_rsp_ready,
  output logic [DATA_BITS-1:0]       cl4_rsp_rdata,
  output logic [TAG_BITS-1:0]        cl4_rsp_tag,
  output logic [1:0]                 cl4_rsp_status,

  // client 5
  input  logic                       cl5_req_valid,
  output logic                       cl5_req_ready,
  input  logic                       cl5_req_write,
  input  logic [ADDR_BITS-1:0]       cl5_req_addr,
  input  logic [DATA_BITS-1:0]       cl5_req_wdata,
  input  logic [TAG_BITS-1:0]        cl5_req_tag,
  output logic                       cl5_rsp_valid,
  input  logic                       cl5_rsp_ready,
  output logic [DATA_BITS-1:0]       cl5_rsp_rdata,
  output logic [TAG_BITS-1:0]        cl5_rsp_tag,
  output logic [1:0]                 cl5_rsp_status,

  // client 6
  input  logic                       cl6_req_valid,
  output logic                       cl6_req_ready,
  input  logic                       cl6_req_write,
  input  logic [ADDR_BITS-1:0]       cl6_req_addr,
  input  logic [DATA_BITS-1:0]       cl6_req_wdata,
  input  logic [TAG_BITS-1:0]        cl6_req_tag,
  output logic                       cl6_rsp_valid,
  input  logic                       cl6_rsp_ready,
  output logic [DATA_BITS-1:0]       cl6_rsp_rdata,
  output logic [TAG_BITS-1:0]        cl6_rsp_tag,
  output logic [1:0]                 cl6_rsp_status,

  // client 7
  input  logic                       cl7_req_valid,
  output logic                       cl7_req_ready,
  input  logic                       cl7_req_write,
  input  logic [ADDR_BITS-1:0]       cl7_req_addr,
  input  logic [DATA_BITS-1:0]       cl7_req_wdata,
  input  logic [TAG_BITS-1:0]        cl7_req_tag,
  output logic                       cl7_rsp_valid,
  input  logic                       cl7_rsp_ready,
  output logic [DATA_BITS-1:0]       cl7_rsp_rdata,
  output logic [TAG_BITS-1:0]        cl7_rsp_tag,
  output logic [1:0]                 cl7_rsp_status,

  // client 8
  input  logic                       cl8_req_valid,
  output logic                       cl8_req_ready,
  input  logic                       cl8_req_write,
  input  logic [ADDR_BITS-1:0]       cl8_req_addr,
  input  logic [DATA_BITS-1:0]       cl8_req_wdata,
  input  logic [TAG_BITS-1:0]        cl8_req_tag,
  output logic                       cl8_rsp_valid,
  input  logic                       cl8_rsp_ready,
  output logic [DATA_BITS-1:0]       cl8_rsp_rdata,
  output logic [TAG_BITS-1:0]        cl8_rsp_tag,
  output logic [1:0]                 cl8_rsp_status,

  // client 9
  input  logic                       cl9_req_valid,
  output logic                       cl9_req_ready,
  input  logic                       cl9_req_write,
  input  logic [ADDR_BITS-1:0]       cl9_req_addr,
  input  logic [DATA_BITS-1:0]       cl9_req_wdata,
  input  logic [TAG_BITS-1:0]        cl9_req_tag,
  output logic                       cl9_rsp_valid,
  input  logic                       cl9_rsp_ready,
  output logic [DATA_BITS-1:0]       cl9_rsp_rdata,
  output logic [TAG_BITS-1:0]        cl9_rsp_tag,
  output logic [1:0]                 cl9_rsp_status,

  // client 10
  input  logic                       cl10_req_valid,
  output logic                       cl10_req_ready,
  input  logic                       cl10_req_write,
  input  logic [ADDR_BITS-1:0]       cl10_req_addr,
  input  logic [DATA_BITS-1:0]       cl10_req_wdata,
  input  logic [TAG_BITS-1:0]        cl10_req_tag,
  output logic                       cl10_rsp_valid,
  input  logic                       cl10_rsp_ready,
  output logic [DATA_BITS-1:0]       cl10_rsp_rdata,
  output logic [TAG_BITS-1:0]        cl10_rsp_tag,
  output logic [1:0]                 cl10_rsp_status,

  // client 11
  input  logic                       cl11_req_valid,
  output logic                       cl11_req_ready,
  input  logic                       cl11_req_write,
  input  logic [ADDR_BITS-1:0]       cl11_req_addr,
  input  logic [DATA_BITS-1:0]       cl11_req_wdata,
  input  logic [TAG_BITS-1:0]        cl11_req_tag,
  output logic                       cl11_rsp_valid,
  input  logic                       cl11_rsp_ready,
  output logic [DATA_BITS-1:0]       cl11_rsp_rdata,
  output logic [TAG_BITS-1:0]        cl11_rsp_tag,
  output logic [1:0]                 cl11_rsp_status,

  // client 12
  input  logic                       cl12_req_valid,
  output logic                       cl12_req_ready,
  input  logic                       cl12_req_write,
  input  logic [ADDR_BITS-1:0]       cl12_req_addr,
  input  logic [DATA_BITS-1:0]       cl12_req_wdata,
  input  logic [TAG_BITS-1:0]        cl12_req_tag,
  output logic                       cl12_rsp_valid,
  input  logic                       cl12_rsp_ready,
  output logic [DATA_BITS-1:0]       cl12_rsp_rdata,
  output logic [TAG_BITS-1:0]        cl12_rsp_tag,
  output logic [1:0]                 cl12_rsp_status,

  // client 13
  input  logic                       cl13_req_valid,
  output logic                       cl13_req_ready,
  input  logic                       cl13_req_write,
  input  logic [ADDR_BITS-1:0]       cl13_req_addr,
  input  logic [DATA_BITS-1:0]       cl13_req_wdata,
  input  logic [TAG_BITS-1:0]        cl13_req_tag,
  output logic                       cl13_rsp_valid,
  input  logic                       cl13_rsp_ready,
  output logic [DATA_BITS-1:0]       cl13_rsp_rdata,
  output logic [TAG_BITS-1:0]        cl13_rsp_tag,
  output logic [1:0]                 cl13_rsp_status,

  // client 14
  input  logic                       cl14_req_valid,
  output logic                       cl14_req_ready,
  input  logic                       cl14_req_write,
  input  logic [ADDR_BITS-1:0]       cl14_req_addr,
  input  logic [DATA_BITS-1:0]       cl14_req_wdata,
  input  logic [TAG_BITS-1:0]        cl14_req_tag,
  output logic                       cl14_rsp_valid,
  input  logic                       cl14_rsp_ready,
  output logic [DATA_BITS-1:0]       cl14_rsp_rdata,
  output logic [TAG_BITS-1:0]        cl14_rsp_tag,
  output logic [1:0]                 cl14_rsp_status,

  // client 15
  input  logic                       cl15_req_valid,
  output logic                       cl15_req_ready,
  input  logic                       cl15_req_write,
  input  logic [ADDR_BITS-1:0]       cl15_req_addr,
  input  logic [DATA_BITS-1:0]       cl15_req_wdata,
  input  logic [TAG_BITS-1:0]        cl15_req_tag,
  output logic                       cl15_rsp_valid,
  input  logic                       cl15_rsp_ready,
  output logic [DATA_BITS-1:0]       cl15_rsp_rdata,
  output logic [TAG_BITS-1:0]        cl15_rsp_tag,
  output logic [1:0]                 cl15_rsp_status,

  // PHY 0
  output logic                       phy0_a_ld,
  output logic                       phy0_a_write,
  output logic [ADDR_BITS-1:0]       phy0_a_addr,
  output logic                       phy0_a_ainv,
  output logic                       phy0_a_ap,
  output logic [WORD_BITS-1:0]       phy0_a_wdata,
  output logic [DINV_BITS-1:0]       phy0_a_wdinv,
  input  logic                       phy0_a_rclk,
  input  logic                       phy0_a_qvld,
  input  logic [WORD_BITS-1:0]       phy0_a_rdata,
  input  logic [DINV_BITS-1:0]       phy0_a_rdinv,
  output logic                       phy0_b_ld,
  output logic                       phy0_b_write,
  output logic [ADDR_BITS-1:0]       phy0_b_addr,
  output logic                       phy0_b_ainv,
  output logic                       phy0_b_ap,
  output logic [WORD_BITS-1:0]       phy0_b_wdata,
  output logic [DINV_BITS-1:0]       phy0_b_wdinv,
  input  logic                       phy0_b_rclk,
  input  logic                       phy0_b_qvld,
  input  logic [WORD_BITS-1:0]       phy0_b_rdata,
  input  logic [DINV_BITS-1:0]       phy0_b_rdinv,
  output logic                       phy0_cfg,
  input  logic                       phy0_pe_n,

  // PHY 1
  output logic                       phy1_a_ld,
  output logic                       phy1_a_write,
  output logic [ADDR_BITS-1:0]       phy1_a_addr,
  output logic                       phy1_a_ainv,
  output logic                       phy1_a_ap,
  output logic [WORD_BITS-1:0]       phy1_a_wdata,
  output logic [DINV_BITS-1:0]       phy1_a_wdinv,
  input  logic                       phy1_a_rclk,
  input  logic                       phy1_a_qvld,
  input  logic [WORD_BITS-1:0]       phy1_a_rdata,
  input  logic [DINV_BITS-1:0]       phy1_a_rdinv,
  output logic                       phy1_b_ld,
  output logic                       phy1_b_write,
  output logic [ADDR_BITS-1:0]       phy1_b_addr,
  output logic                       phy1_b_ainv,
  output logic                       phy1_b_ap,
  output logic [WORD_BITS-1:0]       phy1_b_wdata,
  output logic [DINV_BITS-1:0]       phy1_b_wdinv,
  input  logic                       phy1_b_rclk,
  input  logic                       phy1_b_qvld,
  input  logic [WORD_BITS-1:0]       phy1_b_rdata,
  input  logic [DINV_BITS-1:0]       phy1_b_rdinv,
  output logic                       phy1_cfg,
  input  logic                       phy1_pe_n,

  // PHY 2
  output logic                       phy2_a_ld,
  output logic                       phy2_a_write,
  output logic [ADDR_BITS-1:0]       phy2_a_addr,
  output logic                       phy2_a_ainv,
  output logic                       phy2_a_ap,
  output logic [WORD_BITS-1:0]       phy2_a_wdata,
  output logic [DINV_BITS-1:0]       phy2_a_wdinv,
  input  logic                       phy2_a_rclk,
  input  logic                       phy2_a_qvld,
  input  logic [WORD_BITS-1:0]       phy2_a_rdata,
  input  logic [DINV_BITS-1:0]       phy2_a_rdinv,
  output logic                       phy2_b_ld,
  output logic                       phy2_b_write,
  output logic [ADDR_BITS-1:0]       phy2_b_addr,
  output logic                       phy2_b_ainv,
  output logic                       phy2_b_ap,
  output logic [WORD_BITS-1:0]       phy2_b_wdata,
  output logic [DINV_BITS-1:0]       phy2_b_wdinv,
  input  logic                       phy2_b_rclk,
  input  logic                       phy2_b_qvld,
  input  logic [WORD_BITS-1:0]       phy2_b_rdata,
  input  logic [DINV_BITS-1:0]       phy2_b_rdinv,
  output logic                       phy2_cfg,
  input  logic                       phy2_pe_n,

  // PHY 3
  output logic                       phy3_a_ld,
  output logic                       phy3_a_write,
  output logic [ADDR_BITS-1:0]       phy3_a_addr,
  output logic                       phy3_a_ainv,
  output logic                       phy3_a_ap,
  output logic [WORD_BITS-1:0]       phy3_a_wdata,
  output logic [DINV_BITS-1:0]       phy3_a_wdinv,
  input  logic                       phy3_a_rclk,
  input  logic                       phy3_a_qvld,
  input  logic [WORD_BITS-1:0]       phy3_a_rdata,
  input  logic [DINV_BITS-1:0]       phy3_a_rdinv,
  output logic                       phy3_b_ld,
  output logic                       phy3_b_write,
  output logic [ADDR_BITS-1:0]       phy3_b_addr,
  output logic                       phy3_b_ainv,
  output logic                       phy3_b_ap,
  output logic [WORD_BITS-1:0]       phy3_b_wdata,
  output logic [DINV_BITS-1:0]       phy3_b_wdinv,
  input  logic                       phy3_b_rclk,
  input  logic                       phy3_b_qvld,
  input  logic [WORD_BITS-1:0]       phy3_b_rdata,
  input  logic [DINV_BITS-1:0]       phy3_b_rdinv,
  output logic                       phy3_cfg,
  input  logic                       phy3_pe_n,

  // PHY 4
  output logic                       phy4_a_ld,
  output logic                       phy4_a_write,
  output logic [ADDR_BITS-1:0]       phy4_a_addr,
  output logic                       phy4_a_ainv,
  output logic                       phy4_a_ap,
  output logic [WORD_BITS-1:0]       phy4_a_wdata,
  output logic [DINV_BITS-1:0]       phy4_a_wdinv,
  input  logic                       phy4_a_rclk,
  input  logic                       phy4_a_qvld,
  input  logic [WORD_BITS-1:0]       phy4_a_rdata,
  input  logic [DINV_BITS-1:0]       phy4_a_rdinv,
  output logic                       phy4_b_ld,
  output logic                       phy4_b_write,
  output logic [ADDR_BITS-1:0]       phy4_b_addr,
  output logic                       phy4_b_ainv,
  output logic                       phy4_b_ap,
  output logic [WORD_BITS-1:0]       phy4_b_wdata,
  output logic [DINV_BITS-1:0]       phy4_b_wdinv,
  input  logic                       phy4_b_rclk,
  input  logic                       phy4_b_qvld,
  input  logic [WORD_BITS-1:0]       phy4_b_rdata,
  input  logic [DINV_BITS-1:0]       phy4_b_rdinv,
  output logic                       phy4_cfg,
  input  logic                       phy4_pe_n,

  // PHY 5
  output logic                       phy5_a_ld,
  output logic                       phy5_a_write,
  output logic [ADDR_BITS-1:0]       phy5_a_addr,
  output logic                       phy5_a_ainv,
  output logic                       phy5_a_ap,
  output logic [WORD_BITS-1:0]       phy5_a_wdata,
  output logic [DINV_BITS-1:0]       phy5_a_wdinv,
  input  logic                       phy5_a_rclk,
  input  logic                       phy5_a_qvld,
  input  logic [WORD_BITS-1:0]       phy5_a_rdata,
  input  logic [DINV_BITS-1:0]       phy5_a_rdinv,
  output logic                       phy5_b_ld,
  output logic                       phy5_b_write,
  output logic [ADDR_BITS-1:0]       phy5_b_addr,
  output logic                       phy5_b_ainv,
  output logic                       phy5_b_ap,
  output logic [WORD_BITS-1:0]       phy5_b_wdata,
  output logic [DINV_BITS-1:0]       phy5_b_wdinv,
  input  logic                       phy5_b_rclk,
  input  logic                       phy5_b_qvld,
  input  logic [WORD_BITS-1:0]       phy5_b_rdata,
  input  logic [DINV_BITS-1:0]       phy5_b_rdinv,
  output logic                       phy5_cfg,
  input  logic                       phy5_pe_n,

  // PHY 6
  output logic                       phy6_a_ld,
  output logic                       phy6_a_write,
  output logic [ADDR_BITS-1:0]       phy6_a_addr,
  output logic                       phy6_a_ainv,
  output logic                       phy6_a_ap,
  output logic [WORD_BITS-1:0]       phy6_a_wdata,
  output logic [DINV_BITS-1:0]       phy6_a_wdinv,
  input  logic                       phy6_a_rclk,
  input  logic                       phy6_a_qvld,
  input  logic [WORD_BITS-1:0]       phy6_a_rdata,
  input  logic [DINV_BITS-1:0]       phy6_a_rdinv,
  output logic                       phy6_b_ld,
  output logic                       phy6_b_write,
  output logic [ADDR_BITS-1:0]       phy6_b_addr,
  output logic                       phy6_b_ainv,
  output logic                       phy6_b_ap,
  output logic [WORD_BITS-1:0]       phy6_b_wdata,
  output logic [DINV_BITS-1:0]       phy6_b_wdinv,
  input  logic                       phy6_b_rclk,
  input  logic                       phy6_b_qvld,
  input  logic [WORD_BITS-1:0]       phy6_b_rdata,
  input  logic [DINV_BITS-1:0]       phy6_b_rdinv,
  output logic                       phy6_cfg,
  input  logic                       phy6_pe_n,

  // PHY 7
  output logic                       phy7_a_ld,
  output logic                       phy7_a_write,
  output logic [ADDR_BITS-1:0]       phy7_a_addr,
  output logic                       phy7_a_ainv,
  output logic                       phy7_a_ap,
  output logic [WORD_BITS-1:0]       phy7_a_wdata,
  output logic [DINV_BITS-1:0]       phy7_a_wdinv,
  input  logic                       phy7_a_rclk,
  input  logic                       phy7_a_qvld,
  input  logic [WORD_BITS-1:0]       phy7_a_rdata,
  input  logic [DINV_BITS-1:0]       phy7_a_rdinv,
  output logic                       phy7_b_ld,
  output logic                       phy7_b_write,
  output logic [ADDR_BITS-1:0]       phy7_b_addr,
  output logic                       phy7_b_ainv,
  output logic                       phy7_b_ap,
  output logic [WORD_BITS-1:0]       phy7_b_wdata,
  output logic [DINV_BITS-1:0]       phy7_b_wdinv,
  input  logic                       phy7_b_rclk,
  input  logic                       phy7_b_qvld,
  input  logic [WORD_BITS-1:0]       phy7_b_rdata,
  input  logic [DINV_BITS-1:0]       phy7_b_rdinv,
  output logic                       phy7_cfg,
  input  logic                       phy7_pe_n,

  // AXI4-Lite
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [11:0]                s_axi_awaddr,
  input  logic [2:0]                 s_axi_awprot,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  output logic [1:0]                 s_axi_bresp,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  input  logic [11:0]                s_axi_araddr,
  input  logic [2:0]                 s_axi_arprot,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp
);

  localparam int CHANNELS = 8;
  localparam int CLIENTS  = 2 * CHANNELS;
  localparam int CHANNEL_SCAN_BITS = CHANNELS * CHANNEL_SCAN_CHAINS;

  logic core_reset_n;
  logic core_early_reset_n;
  logic axi_reset_n;

  logic [CLIENTS-1:0]                client_req_valid;
  logic [CLIENTS-1:0]                client_req_ready;
  logic [CLIENTS-1:0]                client_req_write;
  logic [CLIENTS-1:0][ADDR_BITS-1:0] client_req_addr;
  logic [CLIENTS-1:0][DATA_BITS-1:0] client_req_wdata;
  logic [CLIENTS-1:0][TAG_BITS-1:0]  client_req_tag;
  logic [CLIENTS-1:0]                client_rsp_valid;
  logic [CLIENTS-1:0]                client_rsp_ready;
  logic [CLIENTS-1:0][DATA_BITS-1:0] client_rsp_rdata;
  logic [CLIENTS-1:0][TAG_BITS-1:0]  client_rsp_tag;
  logic [CLIENTS-1:0][1:0]           client_rsp_status;

  logic [CLIENTS-1:0]                cmd_valid;
  logic [CLIENTS-1:0]                cmd_write;
  logic [CLIENTS-1:0][ADDR_BITS-1:0] cmd_addr;
  logic [CLIENTS-1:0][SLOT_BITS-1:0] cmd_slot;
  logic [CLIENTS-1:0]                cmd_rd_credit;
  logic [CLIENTS-1:0]                cmd_wr_credit;
  logic [CLIENTS-1:0]                stg_rd_valid;
  logic [CLIENTS-1:0][SLOT_BITS-1:0] stg_rd_slot;
  logic [CLIENTS-1:0][DATA_BITS-1:0] stg_rd_data;
  logic [CLIENTS-1:0]                stg_free_valid;
  logic [CLIENTS-1:0][SLOT_BITS-1:0] stg_free_slot;
  logic [CLIENTS-1:0]                rsp_valid;
  logic [CLIENTS-1:0][SLOT_BITS-1:0] rsp_slot;
  logic [CLIENTS-1:0][DATA_BITS-1:0] rsp_data;
  logic [CLIENTS-1:0][1:0]           rsp_status;
  logic [CLIENTS-1:0]                log_ecc_valid;
  logic [CLIENTS-1:0]                log_ecc_double;
  logic [CLIENTS-1:0][ADDR_BITS-1:0] log_ecc_addr;

  logic [CHANNELS-1:0]                          log_parity;
  logic [CHANNELS-1:0]                          log_clear_fail;
  logic [CHANNELS-1:0]                          log_replay_done;
  logic [CHANNELS-1:0]                          log_fatal;
  logic [CHANNELS-1:0][CHANNEL_SCAN_CHAINS-1:0] channel_scan_in;
  logic [CHANNELS-1:0][CHANNEL_SCAN_CHAINS-1:0] channel_scan_out;

  logic [2:0]                 log_read_index;
  logic [CHANNELS-1:0][31:0]  log_read_data;
  logic [CHANNELS-1:0]        log_fatal_seen;
  logic [CHANNELS-1:0]        log_clear_counters;

  logic unused_inputs;

  // Synchronize and stretch the core reset
  qdrc_core_reset u_core_reset (
    .clk         (ck_core),
    .arst_n      (core_rst_n),
    .rst_n       (core_reset_n),
    .early_rst_n (core_early_reset_n)
  );

  // Synchronize the AXI reset
  qdrc_reset_sync u_axi_reset_sync (
    .clk    (aclk),
    .arst_n (aresetn),
    .srst_n (axi_reset_n)
  );

  // Map the client ports
  assign client_req_valid[0] = cl0_req_valid;
  assign cl0_req_ready = client_req_ready[0];
  assign client_req_write[0] = cl0_req_write;
  assign client_req_addr[0] = cl0_req_addr;
  assign client_req_wdata[0] = cl0_req_wdata;
  assign client_req_tag[0] = cl0_req_tag;
  assign cl0_rsp_valid = client_rsp_valid[0];
  assign client_rsp_ready[0] = cl0_rsp_ready;
  assign cl0_rsp_rdata = client_rsp_rdata[0];
  assign cl0_rsp_tag = client_rsp_tag[0];
  assign cl0_rsp_status = client_rsp_status[0];

  assign client_req_valid[1] = cl1_req_valid;
  assign cl1_req_ready = client_req_ready[1];
  assign client_req_write[1] = cl1_req_write;
  assign client_req_addr[1] = cl1_req_addr;
  assign client_req_wdata[1] = cl1_req_wdata;
  assign client_req_tag[1] = cl1_req_tag;
  assign cl1_rsp_valid = client_rsp_valid[1];
  assign client_rsp_ready[1] = cl1_rsp_ready;
  assign cl1_rsp_rdata = client_rsp_rdata[1];
  assign cl1_rsp_tag = client_rsp_tag[1];
  assign cl1_rsp_status = client_rsp_status[1];

  assign client_req_valid[2] = cl2_req_valid;
  assign cl2_req_ready = client_req_ready[2];
  assign client_req_write[2] = cl2_req_write;
  assign client_req_addr[2] = cl2_req_addr;
  assign client_req_wdata[2] = cl2_req_wdata;
  assign client_req_tag[2] = cl2_req_tag;
  assign cl2_rsp_valid = client_rsp_valid[2];
  assign client_rsp_ready[2] = cl2_rsp_ready;
  assign cl2_rsp_rdata = client_rsp_rdata[2];
  assign cl2_rsp_tag = client_rsp_tag[2];
  assign cl2_rsp_status = client_rsp_status[2];

  assign client_req_valid[3] = cl3_req_valid;
  assign cl3_req_ready = client_req_ready[3];
  assign client_req_write[3] = cl3_req_write;
  assign client_req_addr[3] = cl3_req_addr;
  assign client_req_wdata[3] = cl3_req_wdata;
  assign client_req_tag[3] = cl3_req_tag;
  assign cl3_rsp_valid = client_rsp_valid[3];
  assign client_rsp_ready[3] = cl3_rsp_ready;
  assign cl3_rsp_rdata = client_rsp_rdata[3];
  assign cl3_rsp_tag = client_rsp_tag[3];
  assign cl3_rsp_status = client_rsp_status[3];

  assign client_req_valid[4] = cl4_req_valid;
  assign cl4_req_ready = client_req_ready[4];
  assign client_req_write[4] = cl4_req_write;
  assign client_req_addr[4] = cl4_req_addr;
  assign client_req_wdata[4] = cl4_req_wdata;
  assign client_req_tag[4] = cl4_req_tag;
  assign cl4_rsp_valid = client_rsp_valid[4];
  assign client_rsp_ready[4] = cl4_rsp_ready;
  assign cl4_rsp_rdata = client_rsp_rdata[4];
  assign cl4_rsp_tag = client_rsp_tag[4];
  assign cl4_rsp_status = client_rsp_status[4];

  assign client_req_valid[5] = cl5_req_valid;
  assign cl5_req_ready = client_req_ready[5];
  assign client_req_write[5] = cl5_req_write;
  assign client_req_addr[5] = cl5_req_addr;
  assign client_req_wdata[5] = cl5_req_wdata;
  assign client_req_tag[5] = cl5_req_tag;
  assign cl5_rsp_valid = client_rsp_valid[5];
  assign client_rsp_ready[5] = cl5_rsp_ready;
  assign cl5_rsp_rdata = client_rsp_rdata[5];
  assign cl5_rsp_tag = client_rsp_tag[5];
  assign cl5_rsp_status = client_rsp_status[5];

  assign client_req_valid[6] = cl6_req_valid;
  assign cl6_req_ready = client_req_ready[6];
  assign client_req_write[6] = cl6_req_write;
  assign client_req_addr[6] = cl6_req_addr;
  assign client_req_wdata[6] = cl6_req_wdata;
  assign client_req_tag[6] = cl6_req_tag;
  assign cl6_rsp_valid = client_rsp_valid[6];
  assign client_rsp_ready[6] = cl6_rsp_ready;
  assign cl6_rsp_rdata = client_rsp_rdata[6];
  assign cl6_rsp_tag = client_rsp_tag[6];
  assign cl6_rsp_status = client_rsp_status[6];

  assign client_req_valid[7] = cl7_req_valid;
  assign cl7_req_ready = client_req_ready[7];
  assign client_req_write[7] = cl7_req_write;
  assign client_req_addr[7] = cl7_req_addr;
  assign client_req_wdata[7] = cl7_req_wdata;
  assign client_req_tag[7] = cl7_req_tag;
  assign cl7_rsp_valid = client_rsp_valid[7];
  assign client_rsp_ready[7] = cl7_rsp_ready;
  assign cl7_rsp_rdata = client_rsp_rdata[7];
  assign cl7_rsp_tag = client_rsp_tag[7];
  assign cl7_rsp_status = client_rsp_status[7];

  assign client_req_valid[8] = cl8_req_valid;
  assign cl8_req_ready = client_req_ready[8];
  assign client_req_write[8] = cl8_req_write;
  assign client_req_addr[8] = cl8_req_addr;
  assign client_req_wdata[8] = cl8_req_wdata;
  assign client_req_tag[8] = cl8_req_tag;
  assign cl8_rsp_valid = client_rsp_valid[8];
  assign client_rsp_ready[8] = cl8_rsp_ready;
  assign cl8_rsp_rdata = client_rsp_rdata[8];
  assign cl8_rsp_tag = client_rsp_tag[8];
  assign cl8_rsp_status = client_rsp_status[8];

  assign client_req_valid[9] = cl9_req_valid;
  assign cl9_req_ready = client_req_ready[9];
  assign client_req_write[9] = cl9_req_write;
  assign client_req_addr[9] = cl9_req_addr;
  assign client_req_wdata[9] = cl9_req_wdata;
  assign client_req_tag[9] = cl9_req_tag;
  assign cl9_rsp_valid = client_rsp_valid[9];
  assign client_rsp_ready[9] = cl9_rsp_ready;
  assign cl9_rsp_rdata = client_rsp_rdata[9];
  assign cl9_rsp_tag = client_rsp_tag[9];
  assign cl9_rsp_status = client_rsp_status[9];

  assign client_req_valid[10] = cl10_req_valid;
  assign cl10_req_ready = client_req_ready[10];
  assign client_req_write[10] = cl10_req_write;
  assign client_req_addr[10] = cl10_req_addr;
  assign client_req_wdata[10] = cl10_req_wdata;
  assign client_req_tag[10] = cl10_req_tag;
  assign cl10_rsp_valid = client_rsp_valid[10];
  assign client_rsp_ready[10] = cl10_rsp_ready;
  assign cl10_rsp_rdata = client_rsp_rdata[10];
  assign cl10_rsp_tag = client_rsp_tag[10];
  assign cl10_rsp_status = client_rsp_status[10];

  assign client_req_valid[11] = cl11_req_valid;
  assign cl11_req_ready = client_req_ready[11];
  assign client_req_write[11] = cl11_req_write;
  assign client_req_addr[11] = cl11_req_addr;
  assign client_req_wdata[11] = cl11_req_wdata;
  assign client_req_tag[11] = cl11_req_tag;
  assign cl11_rsp_valid = client_rsp_valid[11];
  assign client_rsp_ready[11] = cl11_rsp_ready;
  assign cl11_rsp_rdata = client_rsp_rdata[11];
  assign cl11_rsp_tag = client_rsp_tag[11];
  assign cl11_rsp_status = client_rsp_status[11];

  assign client_req_valid[12] = cl12_req_valid;
  assign cl12_req_ready = client_req_ready[12];
  assign client_req_write[12] = cl12_req_write;
  assign client_req_addr[12] = cl12_req_addr;
  assign client_req_wdata[12] = cl12_req_wdata;
  assign client_req_tag[12] = cl12_req_tag;
  assign cl12_rsp_valid = client_rsp_valid[12];
  assign client_rsp_ready[12] = cl12_rsp_ready;
  assign cl12_rsp_rdata = client_rsp_rdata[12];
  assign cl12_rsp_tag = client_rsp_tag[12];
  assign cl12_rsp_status = client_rsp_status[12];

  assign client_req_valid[13] = cl13_req_valid;
  assign cl13_req_ready = client_req_ready[13];
  assign client_req_write[13] = cl13_req_write;
  assign client_req_addr[13] = cl13_req_addr;
  assign client_req_wdata[13] = cl13_req_wdata;
  assign client_req_tag[13] = cl13_req_tag;
  assign cl13_rsp_valid = client_rsp_valid[13];
  assign client_rsp_ready[13] = cl13_rsp_ready;
  assign cl13_rsp_rdata = client_rsp_rdata[13];
  assign cl13_rsp_tag = client_rsp_tag[13];
  assign cl13_rsp_status = client_rsp_status[13];

  assign client_req_valid[14] = cl14_req_valid;
  assign cl14_req_ready = client_req_ready[14];
  assign client_req_write[14] = cl14_req_write;
  assign client_req_addr[14] = cl14_req_addr;
  assign client_req_wdata[14] = cl14_req_wdata;
  assign client_req_tag[14] = cl14_req_tag;
  assign cl14_rsp_valid = client_rsp_valid[14];
  assign client_rsp_ready[14] = cl14_rsp_ready;
  assign cl14_rsp_rdata = client_rsp_rdata[14];
  assign cl14_rsp_tag = client_rsp_tag[14];
  assign cl14_rsp_status = client_rsp_status[14];

  assign client_req_valid[15] = cl15_req_valid;
  assign cl15_req_ready = client_req_ready[15];
  assign client_req_write[15] = cl15_req_write;
  assign client_req_addr[15] = cl15_req_addr;
  assign client_req_wdata[15] = cl15_req_wdata;
  assign client_req_tag[15] = cl15_req_tag;
  assign cl15_rsp_valid = client_rsp_valid[15];
  assign client_rsp_ready[15] = cl15_rsp_ready;
  assign cl15_rsp_rdata = client_rsp_rdata[15];
  assign cl15_rsp_tag = client_rsp_tag[15];
  assign cl15_rsp_status = client_rsp_status[15];

  // Serve each client with its own port
  for (genvar p = 0; p < CLIENTS; p++) begin : g_client
    qdrc_client_port u_client_port (
      .clk              (ck_core),
      .core_rst_n       (core_reset_n),
      .core_early_rst_n (core_early_reset_n),
      .scan_en          (scan_en),
      .req_valid        (client_req_valid[p]),
      .req_ready        (client_req_ready[p]),
      .req_write        (client_req_write[p]),
      .req_addr         (client_req_addr[p]),
      .req_wdata        (client_req_wdata[p]),
      .req_tag          (client_req_tag[p]),
      .rsp_valid        (client_rsp_valid[p]),
      .rsp_ready        (client_rsp_ready[p]),
      .rsp_rdata        (client_rsp_rdata[p]),
      .rsp_tag          (client_rsp_tag[p]),
      .rsp_status       (client_rsp_status[p]),
      .cmd_valid        (cmd_valid[p]),
      .cmd_write        (cmd_write[p]),
      .cmd_addr         (cmd_addr[p]),
      .cmd_slot         (cmd_slot[p]),
      .cmd_rd_credit    (cmd_rd_credit[p]),
      .cmd_wr_credit    (cmd_wr_credit[p]),
      .stg_rd_valid     (stg_rd_valid[p]),
      .stg_rd_slot      (stg_rd_slot[p]),
      .stg_rd_data      (stg_rd_data[p]),
      .stg_free_valid   (stg_free_valid[p]),
      .stg_free_slot    (stg_free_slot[p]),
      .read_valid       (rsp_valid[p]),
      .read_slot        (rsp_slot[p]),
      .read_data        (rsp_data[p]),
      .read_status      (rsp_status[p])
    );
  end

  // Give each channel its share of the scan ports
  assign channel_scan_in = scan_in[CHANNEL_SCAN_BITS-1:0];

  // Connect the channels, client 2c to port a and client 2c+1 to port b
  qdrc_channel u_channel0 (
    .ck_core             (ck_core),
    .core_rst_n          (core_reset_n),
    .phy_a_rclk          (phy0_a_rclk),
    .phy_b_rclk          (phy0_b_rclk),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (channel_scan_in[0]),
    .scan_out            (channel_scan_out[0]),
    .cmd_a_valid         (cmd_valid[0]),
    .cmd_a_write         (cmd_write[0]),
    .cmd_a_addr          (cmd_addr[0]),
    .cmd_a_slot          (cmd_slot[0]),
    .cmd_a_rd_credit     (cmd_rd_credit[0]),
    .cmd_a_wr_credit     (cmd_wr_credit[0]),
    .stg_a_rd_valid      (stg_rd_valid[0]),
    .stg_a_rd_slot       (stg_rd_slot[0]),
    .stg_a_rd_data       (stg_rd_data[0]),
    .stg_a_free_valid    (stg_free_valid[0]),
    .stg_a_free_slot     (stg_free_slot[0]),
    .rsp_a_valid         (rsp_valid[0]),
    .rsp_a_slot          (rsp_slot[0]),
    .rsp_a_data          (rsp_data[0]),
    .rsp_a_status        (rsp_status[0]),
    .log_a_ecc_valid     (log_ecc_valid[0]),
    .log_a_ecc_double    (log_ecc_double[0]),
    .log_a_ecc_addr      (log_ecc_addr[0]),
    .cmd_b_valid         (cmd_valid[1]),
    .cmd_b_write         (cmd_write[1]),
    .cmd_b_addr          (cmd_addr[1]),
    .cmd_b_slot          (cmd_slot[1]),
    .cmd_b_rd_credit     (cmd_rd_credit[1]),
    .cmd_b_wr_credit     (cmd_wr_credit[1]),
    .stg_b_rd_valid      (stg_rd_valid[1]),
    .stg_b_rd_slot       (stg_rd_slot[1]),
    .stg_b_rd_data       (stg_rd_data[1]),
    .stg_b_free_valid    (stg_free_valid[1]),
    .stg_b_free_slot     (stg_free_slot[1]),
    .rsp_b_valid         (rsp_valid[1]),
    .rsp_b_slot          (rsp_slot[1]),
    .rsp_b_data          (rsp_data[1]),
    .rsp_b_status        (rsp_status[1]),
    .log_b_ecc_valid     (log_ecc_valid[1]),
    .log_b_ecc_double    (log_ecc_double[1]),
    .log_b_ecc_addr      (log_ecc_addr[1]),
    .log_parity          (log_parity[0]),
    .log_clear_fail      (log_clear_fail[0]),
    .log_replay_done     (log_replay_done[0]),
    .log_fatal           (log_fatal[0]),
    .phy_a_ld            (phy0_a_ld),
    .phy_a_write         (phy0_a_write),
    .phy_a_addr          (phy0_a_addr),
    .phy_a_ainv          (phy0_a_ainv),
    .phy_a_ap            (phy0_a_ap),
    .phy_a_wdata         (phy0_a_wdata),
    .phy_a_wdinv         (phy0_a_wdinv),
    .phy_a_qvld          (phy0_a_qvld),
    .phy_a_rdata         (phy0_a_rdata),
    .phy_a_rdinv         (phy0_a_rdinv),
    .phy_b_ld            (phy0_b_ld),
    .phy_b_write         (phy0_b_write),
    .phy_b_addr          (phy0_b_addr),
    .phy_b_ainv          (phy0_b_ainv),
    .phy_b_ap            (phy0_b_ap),
    .phy_b_wdata         (phy0_b_wdata),
    .phy_b_wdinv         (phy0_b_wdinv),
    .phy_b_qvld          (phy0_b_qvld),
    .phy_b_rdata         (phy0_b_rdata),
    .phy_b_rdinv         (phy0_b_rdinv),
    .phy_cfg             (phy0_cfg),
    .phy_pe_n            (phy0_pe_n)
  );

  qdrc_channel u_channel1 (
    .ck_core             (ck_core),
    .core_rst_n          (core_reset_n),
    .phy_a_rclk          (phy1_a_rclk),
    .phy_b_rclk          (phy1_b_rclk),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (channel_scan_in[1]),
    .scan_out            (channel_scan_out[1]),
    .cmd_a_valid         (cmd_valid[2]),
    .cmd_a_write         (cmd_write[2]),
    .cmd_a_addr          (cmd_addr[2]),
    .cmd_a_slot          (cmd_slot[2]),
    .cmd_a_rd_credit     (cmd_rd_credit[2]),
    .cmd_a_wr_credit     (cmd_wr_credit[2]),
    .stg_a_rd_valid      (stg_rd_valid[2]),
    .stg_a_rd_slot       (stg_rd_slot[2]),
    .stg_a_rd_data       (stg_rd_data[2]),
    .stg_a_free_valid    (stg_free_valid[2]),
    .stg_a_free_slot     (stg_free_slot[2]),
    .rsp_a_valid         (rsp_valid[2]),
    .rsp_a_slot          (rsp_slot[2]),
    .rsp_a_data          (rsp_data[2]),
    .rsp_a_status        (rsp_status[2]),
    .log_a_ecc_valid     (log_ecc_valid[2]),
    .log_a_ecc_double    (log_ecc_double[2]),
    .log_a_ecc_addr      (log_ecc_addr[2]),
    .cmd_b_valid         (cmd_valid[3]),
    .cmd_b_write         (cmd_write[3]),
    .cmd_b_addr          (cmd_addr[3]),
    .cmd_b_slot          (cmd_slot[3]),
    .cmd_b_rd_credit     (cmd_rd_credit[3]),
    .cmd_b_wr_credit     (cmd_wr_credit[3]),
    .stg_b_rd_valid      (stg_rd_valid[3]),
    .stg_b_rd_slot       (stg_rd_slot[3]),
    .stg_b_rd_data       (stg_rd_data[3]),
    .stg_b_free_valid    (stg_free_valid[3]),
    .stg_b_free_slot     (stg_free_slot[3]),
    .rsp_b_valid         (rsp_valid[3]),
    .rsp_b_slot          (rsp_slot[3]),
    .rsp_b_data          (rsp_data[3]),
    .rsp_b_status        (rsp_status[3]),
    .log_b_ecc_valid     (log_ecc_valid[3]),
    .log_b_ecc_double    (log_ecc_double[3]),
    .log_b_ecc_addr      (log_ecc_addr[3]),
    .log_parity          (log_parity[1]),
    .log_clear_fail      (log_clear_fail[1]),
    .log_replay_done     (log_replay_done[1]),
    .log_fatal           (log_fatal[1]),
    .phy_a_ld            (phy1_a_ld),
    .phy_a_write         (phy1_a_write),
    .phy_a_addr          (phy1_a_addr),
    .phy_a_ainv          (phy1_a_ainv),
    .phy_a_ap            (phy1_a_ap),
    .phy_a_wdata         (phy1_a_wdata),
    .phy_a_wdinv         (phy1_a_wdinv),
    .phy_a_qvld          (phy1_a_qvld),
    .phy_a_rdata         (phy1_a_rdata),
    .phy_a_rdinv         (phy1_a_rdinv),
    .phy_b_ld            (phy1_b_ld),
    .phy_b_write         (phy1_b_write),
    .phy_b_addr          (phy1_b_addr),
    .phy_b_ainv          (phy1_b_ainv),
    .phy_b_ap            (phy1_b_ap),
    .phy_b_wdata         (phy1_b_wdata),
    .phy_b_wdinv         (phy1_b_wdinv),
    .phy_b_qvld          (phy1_b_qvld),
    .phy_b_rdata         (phy1_b_rdata),
    .phy_b_rdinv         (phy1_b_rdinv),
    .phy_cfg             (phy1_cfg),
    .phy_pe_n            (phy1_pe_n)
  );

  qdrc_channel u_channel2 (
    .ck_core             (ck_core),
    .core_rst_n          (core_reset_n),
    .phy_a_rclk          (phy2_a_rclk),
    .phy_b_rclk          (phy2_b_rclk),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (channel_scan_in[2]),
    .scan_out            (channel_scan_out[2]),
    .cmd_a_valid         (cmd_valid[4]),
    .cmd_a_write         (cmd_write[4]),
    .cmd_a_addr          (cmd_addr[4]),
    .cmd_a_slot          (cmd_slot[4]),
    .cmd_a_rd_credit     (cmd_rd_credit[4]),
    .cmd_a_wr_credit     (cmd_wr_credit[4]),
    .stg_a_rd_valid      (stg_rd_valid[4]),
    .stg_a_rd_slot       (stg_rd_slot[4]),
    .stg_a_rd_data       (stg_rd_data[4]),
    .stg_a_free_valid    (stg_free_valid[4]),
    .stg_a_free_slot     (stg_free_slot[4]),
    .rsp_a_valid         (rsp_valid[4]),
    .rsp_a_slot          (rsp_slot[4]),
    .rsp_a_data          (rsp_data[4]),
    .rsp_a_status        (rsp_status[4]),
    .log_a_ecc_valid     (log_ecc_valid[4]),
    .log_a_ecc_double    (log_ecc_double[4]),
    .log_a_ecc_addr      (log_ecc_addr[4]),
    .cmd_b_valid         (cmd_valid[5]),
    .cmd_b_write         (cmd_write[5]),
    .cmd_b_addr          (cmd_addr[5]),
    .cmd_b_slot          (cmd_slot[5]),
    .cmd_b_rd_credit     (cmd_rd_credit[5]),
    .cmd_b_wr_credit     (cmd_wr_credit[5]),
    .stg_b_rd_valid      (stg_rd_valid[5]),
    .stg_b_rd_slot       (stg_rd_slot[5]),
    .stg_b_rd_data       (stg_rd_data[5]),
    .stg_b_free_valid    (stg_free_valid[5]),
    .stg_b_free_slot     (stg_free_slot[5]),
    .rsp_b_valid         (rsp_valid[5]),
    .rsp_b_slot          (rsp_slot[5]),
    .rsp_b_data          (rsp_data[5]),
    .rsp_b_status        (rsp_status[5]),
    .log_b_ecc_valid     (log_ecc_valid[5]),
    .log_b_ecc_double    (log_ecc_double[5]),
    .log_b_ecc_addr      (log_ecc_addr[5]),
    .log_parity          (log_parity[2]),
    .log_clear_fail      (log_clear_fail[2]),
    .log_replay_done     (log_replay_done[2]),
    .log_fatal           (log_fatal[2]),
    .phy_a_ld            (phy2_a_ld),
    .phy_a_write         (phy2_a_write),
    .phy_a_addr          (phy2_a_addr),
    .phy_a_ainv          (phy2_a_ainv),
    .phy_a_ap            (phy2_a_ap),
    .phy_a_wdata         (phy2_a_wdata),
    .phy_a_wdinv         (phy2_a_wdinv),
    .phy_a_qvld          (phy2_a_qvld),
    .phy_a_rdata         (phy2_a_rdata),
    .phy_a_rdinv         (phy2_a_rdinv),
    .phy_b_ld            (phy2_b_ld),
    .phy_b_write         (phy2_b_write),
    .phy_b_addr          (phy2_b_addr),
    .phy_b_ainv          (phy2_b_ainv),
    .phy_b_ap            (phy2_b_ap),
    .phy_b_wdata         (phy2_b_wdata),
    .phy_b_wdinv         (phy2_b_wdinv),
    .phy_b_qvld          (phy2_b_qvld),
    .phy_b_rdata         (phy2_b_rdata),
    .phy_b_rdinv         (phy2_b_rdinv),
    .phy_cfg             (phy2_cfg),
    .phy_pe_n            (phy2_pe_n)
  );

  qdrc_channel u_channel3 (
    .ck_core             (ck_core),
    .core_rst_n          (core_reset_n),
    .phy_a_rclk          (phy3_a_rclk),
    .phy_b_rclk          (phy3_b_rclk),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (channel_scan_in[3]),
    .scan_out            (channel_scan_out[3]),
    .cmd_a_valid         (cmd_valid[6]),
    .cmd_a_write         (cmd_write[6]),
    .cmd_a_addr          (cmd_addr[6]),
    .cmd_a_slot          (cmd_slot[6]),
    .cmd_a_rd_credit     (cmd_rd_credit[6]),
    .cmd_a_wr_credit     (cmd_wr_credit[6]),
    .stg_a_rd_valid      (stg_rd_valid[6]),
    .stg_a_rd_slot       (stg_rd_slot[6]),
    .stg_a_rd_data       (stg_rd_data[6]),
    .stg_a_free_valid    (stg_free_valid[6]),
    .stg_a_free_slot     (stg_free_slot[6]),
    .rsp_a_valid         (rsp_valid[6]),
    .rsp_a_slot          (rsp_slot[6]),
    .rsp_a_data          (rsp_data[6]),
    .rsp_a_status        (rsp_status[6]),
    .log_a_ecc_valid     (log_ecc_valid[6]),
    .log_a_ecc_double    (log_ecc_double[6]),
    .log_a_ecc_addr      (log_ecc_addr[6]),
    .cmd_b_valid         (cmd_valid[7]),
    .cmd_b_write         (cmd_write[7]),
    .cmd_b_addr          (cmd_addr[7]),
    .cmd_b_slot          (cmd_slot[7]),
    .cmd_b_rd_credit     (cmd_rd_credit[7]),
    .cmd_b_wr_credit     (cmd_wr_credit[7]),
    .stg_b_rd_valid      (stg_rd_valid[7]),
    .stg_b_rd_slot       (stg_rd_slot[7]),
    .stg_b_rd_data       (stg_rd_data[7]),
    .stg_b_free_valid    (stg_free_valid[7]),
    .stg_b_free_slot     (stg_free_slot[7]),
    .rsp_b_valid         (rsp_valid[7]),
    .rsp_b_slot          (rsp_slot[7]),
    .rsp_b_data          (rsp_data[7]),
    .rsp_b_status        (rsp_status[7]),
    .log_b_ecc_valid     (log_ecc_valid[7]),
    .log_b_ecc_double    (log_ecc_double[7]),
    .log_b_ecc_addr      (log_ecc_addr[7]),
    .log_parity          (log_parity[3]),
    .log_clear_fail      (log_clear_fail[3]),
    .log_replay_done     (log_replay_done[3]),
    .log_fatal           (log_fatal[3]),
    .phy_a_ld            (phy3_a_ld),
    .phy_a_write         (phy3_a_write),
    .phy_a_addr          (phy3_a_addr),
    .phy_a_ainv          (phy3_a_ainv),
    .phy_a_ap            (phy3_a_ap),
    .phy_a_wdata         (phy3_a_wdata),
    .phy_a_wdinv         (phy3_a_wdinv),
    .phy_a_qvld          (phy3_a_qvld),
    .phy_a_rdata         (phy3_a_rdata),
    .phy_a_rdinv         (phy3_a_rdinv),
    .phy_b_ld            (phy3_b_ld),
    .phy_b_write         (phy3_b_write),
    .phy_b_addr          (phy3_b_addr),
    .phy_b_ainv          (phy3_b_ainv),
    .phy_b_ap            (phy3_b_ap),
    .phy_b_wdata         (phy3_b_wdata),
    .phy_b_wdinv         (phy3_b_wdinv),
    .phy_b_qvld          (phy3_b_qvld),
    .phy_b_rdata         (phy3_b_rdata),
    .phy_b_rdinv         (phy3_b_rdinv),
    .phy_cfg             (phy3_cfg),
    .phy_pe_n            (phy3_pe_n)
  );

  qdrc_channel u_channel4 (
    .ck_core             (ck_core),
    .core_rst_n          (core_reset_n),
    .phy_a_rclk          (phy4_a_rclk),
    .phy_b_rclk          (phy4_b_rclk),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (channel_scan_in[4]),
    .scan_out            (channel_scan_out[4]),
    .cmd_a_valid         (cmd_valid[8]),
    .cmd_a_write         (cmd_write[8]),
    .cmd_a_addr          (cmd_addr[8]),
    .cmd_a_slot          (cmd_slot[8]),
    .cmd_a_rd_credit     (cmd_rd_credit[8]),
    .cmd_a_wr_credit     (cmd_wr_credit[8]),
    .stg_a_rd_valid      (stg_rd_valid[8]),
    .stg_a_rd_slot       (stg_rd_slot[8]),
    .stg_a_rd_data       (stg_rd_data[8]),
    .stg_a_free_valid    (stg_free_valid[8]),
    .stg_a_free_slot     (stg_free_slot[8]),
    .rsp_a_valid         (rsp_valid[8]),
    .rsp_a_slot          (rsp_slot[8]),
    .rsp_a_data          (rsp_data[8]),
    .rsp_a_status        (rsp_status[8]),
    .log_a_ecc_valid     (log_ecc_valid[8]),
    .log_a_ecc_double    (log_ecc_double[8]),
    .log_a_ecc_addr      (log_ecc_addr[8]),
    .cmd_b_valid         (cmd_valid[9]),
    .cmd_b_write         (cmd_write[9]),
    .cmd_b_addr          (cmd_addr[9]),
    .cmd_b_slot          (cmd_slot[9]),
    .cmd_b_rd_credit     (cmd_rd_credit[9]),
    .cmd_b_wr_credit     (cmd_wr_credit[9]),
    .stg_b_rd_valid      (stg_rd_valid[9]),
    .stg_b_rd_slot       (stg_rd_slot[9]),
    .stg_b_rd_data       (stg_rd_data[9]),
    .stg_b_free_valid    (stg_free_valid[9]),
    .stg_b_free_slot     (stg_free_slot[9]),
    .rsp_b_valid         (rsp_valid[9]),
    .rsp_b_slot          (rsp_slot[9]),
    .rsp_b_data          (rsp_data[9]),
    .rsp_b_status        (rsp_status[9]),
    .log_b_ecc_valid     (log_ecc_valid[9]),
    .log_b_ecc_double    (log_ecc_double[9]),
    .log_b_ecc_addr      (log_ecc_addr[9]),
    .log_parity          (log_parity[4]),
    .log_clear_fail      (log_clear_fail[4]),
    .log_replay_done     (log_replay_done[4]),
    .log_fatal           (log_fatal[4]),
    .phy_a_ld            (phy4_a_ld),
    .phy_a_write         (phy4_a_write),
    .phy_a_addr          (phy4_a_addr),
    .phy_a_ainv          (phy4_a_ainv),
    .phy_a_ap            (phy4_a_ap),
    .phy_a_wdata         (phy4_a_wdata),
    .phy_a_wdinv         (phy4_a_wdinv),
    .phy_a_qvld          (phy4_a_qvld),
    .phy_a_rdata         (phy4_a_rdata),
    .phy_a_rdinv         (phy4_a_rdinv),
    .phy_b_ld            (phy4_b_ld),
    .phy_b_write         (phy4_b_write),
    .phy_b_addr          (phy4_b_addr),
    .phy_b_ainv          (phy4_b_ainv),
    .phy_b_ap            (phy4_b_ap),
    .phy_b_wdata         (phy4_b_wdata),
    .phy_b_wdinv         (phy4_b_wdinv),
    .phy_b_qvld          (phy4_b_qvld),
    .phy_b_rdata         (phy4_b_rdata),
    .phy_b_rdinv         (phy4_b_rdinv),
    .phy_cfg             (phy4_cfg),
    .phy_pe_n            (phy4_pe_n)
  );

  qdrc_channel u_channel5 (
    .ck_core             (ck_core),
    .core_rst_n          (core_reset_n),
    .phy_a_rclk          (phy5_a_rclk),
    .phy_b_rclk          (phy5_b_rclk),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (channel_scan_in[5]),
    .scan_out            (channel_scan_out[5]),
    .cmd_a_valid         (cmd_valid[10]),
    .cmd_a_write         (cmd_write[10]),
    .cmd_a_addr          (cmd_addr[10]),
    .cmd_a_slot          (cmd_slot[10]),
    .cmd_a_rd_credit     (cmd_rd_credit[10]),
    .cmd_a_wr_credit     (cmd_wr_credit[10]),
    .stg_a_rd_valid      (stg_rd_valid[10]),
    .stg_a_rd_slot       (stg_rd_slot[10]),
    .stg_a_rd_data       (stg_rd_data[10]),
    .stg_a_free_valid    (stg_free_valid[10]),
    .stg_a_free_slot     (stg_free_slot[10]),
    .rsp_a_valid         (rsp_valid[10]),
    .rsp_a_slot          (rsp_slot[10]),
    .rsp_a_data          (rsp_data[10]),
    .rsp_a_status        (rsp_status[10]),
    .log_a_ecc_valid     (log_ecc_valid[10]),
    .log_a_ecc_double    (log_ecc_double[10]),
    .log_a_ecc_addr      (log_ecc_addr[10]),
    .cmd_b_valid         (cmd_valid[11]),
    .cmd_b_write         (cmd_write[11]),
    .cmd_b_addr          (cmd_addr[11]),
    .cmd_b_slot          (cmd_slot[11]),
    .cmd_b_rd_credit     (cmd_rd_credit[11]),
    .cmd_b_wr_credit     (cmd_wr_credit[11]),
    .stg_b_rd_valid      (stg_rd_valid[11]),
    .stg_b_rd_slot       (stg_rd_slot[11]),
    .stg_b_rd_data       (stg_rd_data[11]),
    .stg_b_free_valid    (stg_free_valid[11]),
    .stg_b_free_slot     (stg_free_slot[11]),
    .rsp_b_valid         (rsp_valid[11]),
    .rsp_b_slot          (rsp_slot[11]),
    .rsp_b_data          (rsp_data[11]),
    .rsp_b_status        (rsp_status[11]),
    .log_b_ecc_valid     (log_ecc_valid[11]),
    .log_b_ecc_double    (log_ecc_double[11]),
    .log_b_ecc_addr      (log_ecc_addr[11]),
    .log_parity          (log_parity[5]),
    .log_clear_fail      (log_clear_fail[5]),
    .log_replay_done     (log_replay_done[5]),
    .log_fatal           (log_fatal[5]),
    .phy_a_ld            (phy5_a_ld),
    .phy_a_write         (phy5_a_write),
    .phy_a_addr          (phy5_a_addr),
    .phy_a_ainv          (phy5_a_ainv),
    .phy_a_ap            (phy5_a_ap),
    .phy_a_wdata         (phy5_a_wdata),
    .phy_a_wdinv         (phy5_a_wdinv),
    .phy_a_qvld          (phy5_a_qvld),
    .phy_a_rdata         (phy5_a_rdata),
    .phy_a_rdinv         (phy5_a_rdinv),
    .phy_b_ld            (phy5_b_ld),
    .phy_b_write         (phy5_b_write),
    .phy_b_addr          (phy5_b_addr),
    .phy_b_ainv          (phy5_b_ainv),
    .phy_b_ap            (phy5_b_ap),
    .phy_b_wdata         (phy5_b_wdata),
    .phy_b_wdinv         (phy5_b_wdinv),
    .phy_b_qvld          (phy5_b_qvld),
    .phy_b_rdata         (phy5_b_rdata),
    .phy_b_rdinv         (phy5_b_rdinv),
    .phy_cfg             (phy5_cfg),
    .phy_pe_n            (phy5_pe_n)
  );

  qdrc_channel u_channel6 (
    .ck_core             (ck_core),
    .core_rst_n          (core_reset_n),
    .phy_a_rclk          (phy6_a_rclk),
    .phy_b_rclk          (phy6_b_rclk),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (channel_scan_in[6]),
    .scan_out            (channel_scan_out[6]),
    .cmd_a_valid         (cmd_valid[12]),
    .cmd_a_write         (cmd_write[12]),
    .cmd_a_addr          (cmd_addr[12]),
    .cmd_a_slot          (cmd_slot[12]),
    .cmd_a_rd_credit     (cmd_rd_credit[12]),
    .cmd_a_wr_credit     (cmd_wr_credit[12]),
    .stg_a_rd_valid      (stg_rd_valid[12]),
    .stg_a_rd_slot       (stg_rd_slot[12]),
    .stg_a_rd_data       (stg_rd_data[12]),
    .stg_a_free_valid    (stg_free_valid[12]),
    .stg_a_free_slot     (stg_free_slot[12]),
    .rsp_a_valid         (rsp_valid[12]),
    .rsp_a_slot          (rsp_slot[12]),
    .rsp_a_data          (rsp_data[12]),
    .rsp_a_status        (rsp_status[12]),
    .log_a_ecc_valid     (log_ecc_valid[12]),
    .log_a_ecc_double    (log_ecc_double[12]),
    .log_a_ecc_addr      (log_ecc_addr[12]),
    .cmd_b_valid         (cmd_valid[13]),
    .cmd_b_write         (cmd_write[13]),
    .cmd_b_addr          (cmd_addr[13]),
    .cmd_b_slot          (cmd_slot[13]),
    .cmd_b_rd_credit     (cmd_rd_credit[13]),
    .cmd_b_wr_credit     (cmd_wr_credit[13]),
    .stg_b_rd_valid      (stg_rd_valid[13]),
    .stg_b_rd_slot       (stg_rd_slot[13]),
    .stg_b_rd_data       (stg_rd_data[13]),
    .stg_b_free_valid    (stg_free_valid[13]),
    .stg_b_free_slot     (stg_free_slot[13]),
    .rsp_b_valid         (rsp_valid[13]),
    .rsp_b_slot          (rsp_slot[13]),
    .rsp_b_data          (rsp_data[13]),
    .rsp_b_status        (rsp_status[13]),
    .log_b_ecc_valid     (log_ecc_valid[13]),
    .log_b_ecc_double    (log_ecc_double[13]),
    .log_b_ecc_addr      (log_ecc_addr[13]),
    .log_parity          (log_parity[6]),
    .log_clear_fail      (log_clear_fail[6]),
    .log_replay_done     (log_replay_done[6]),
    .log_fatal           (log_fatal[6]),
    .phy_a_ld            (phy6_a_ld),
    .phy_a_write         (phy6_a_write),
    .phy_a_addr          (phy6_a_addr),
    .phy_a_ainv          (phy6_a_ainv),
    .phy_a_ap            (phy6_a_ap),
    .phy_a_wdata         (phy6_a_wdata),
    .phy_a_wdinv         (phy6_a_wdinv),
    .phy_a_qvld          (phy6_a_qvld),
    .phy_a_rdata         (phy6_a_rdata),
    .phy_a_rdinv         (phy6_a_rdinv),
    .phy_b_ld            (phy6_b_ld),
    .phy_b_write         (phy6_b_write),
    .phy_b_addr          (phy6_b_addr),
    .phy_b_ainv          (phy6_b_ainv),
    .phy_b_ap            (phy6_b_ap),
    .phy_b_wdata         (phy6_b_wdata),
    .phy_b_wdinv         (phy6_b_wdinv),
    .phy_b_qvld          (phy6_b_qvld),
    .phy_b_rdata         (phy6_b_rdata),
    .phy_b_rdinv         (phy6_b_rdinv),
    .phy_cfg             (phy6_cfg),
    .phy_pe_n            (phy6_pe_n)
  );

  qdrc_channel u_channel7 (
    .ck_core             (ck_core),
    .core_rst_n          (core_reset_n),
    .phy_a_rclk          (phy7_a_rclk),
    .phy_b_rclk          (phy7_b_rclk),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (channel_scan_in[7]),
    .scan_out            (channel_scan_out[7]),
    .cmd_a_valid         (cmd_valid[14]),
    .cmd_a_write         (cmd_write[14]),
    .cmd_a_addr          (cmd_addr[14]),
    .cmd_a_slot          (cmd_slot[14]),
    .cmd_a_rd_credit     (cmd_rd_credit[14]),
    .cmd_a_wr_credit     (cmd_wr_credit[14]),
    .stg_a_rd_valid      (stg_rd_valid[14]),
    .stg_a_rd_slot       (stg_rd_slot[14]),
    .stg_a_rd_data       (stg_rd_data[14]),
    .stg_a_free_valid    (stg_free_valid[14]),
    .stg_a_free_slot     (stg_free_slot[14]),
    .rsp_a_valid         (rsp_valid[14]),
    .rsp_a_slot          (rsp_slot[14]),
    .rsp_a_data          (rsp_data[14]),
    .rsp_a_status        (rsp_status[14]),
    .log_a_ecc_valid     (log_ecc_valid[14]),
    .log_a_ecc_double    (log_ecc_double[14]),
    .log_a_ecc_addr      (log_ecc_addr[14]),
    .cmd_b_valid         (cmd_valid[15]),
    .cmd_b_write         (cmd_write[15]),
    .cmd_b_addr          (cmd_addr[15]),
    .cmd_b_slot          (cmd_slot[15]),
    .cmd_b_rd_credit     (cmd_rd_credit[15]),
    .cmd_b_wr_credit     (cmd_wr_credit[15]),
    .stg_b_rd_valid      (stg_rd_valid[15]),
    .stg_b_rd_slot       (stg_rd_slot[15]),
    .stg_b_rd_data       (stg_rd_data[15]),
    .stg_b_free_valid    (stg_free_valid[15]),
    .stg_b_free_slot     (stg_free_slot[15]),
    .rsp_b_valid         (rsp_valid[15]),
    .rsp_b_slot          (rsp_slot[15]),
    .rsp_b_data          (rsp_data[15]),
    .rsp_b_status        (rsp_status[15]),
    .log_b_ecc_valid     (log_ecc_valid[15]),
    .log_b_ecc_double    (log_ecc_double[15]),
    .log_b_ecc_addr      (log_ecc_addr[15]),
    .log_parity          (log_parity[7]),
    .log_clear_fail      (log_clear_fail[7]),
    .log_replay_done     (log_replay_done[7]),
    .log_fatal           (log_fatal[7]),
    .phy_a_ld            (phy7_a_ld),
    .phy_a_write         (phy7_a_write),
    .phy_a_addr          (phy7_a_addr),
    .phy_a_ainv          (phy7_a_ainv),
    .phy_a_ap            (phy7_a_ap),
    .phy_a_wdata         (phy7_a_wdata),
    .phy_a_wdinv         (phy7_a_wdinv),
    .phy_a_qvld          (phy7_a_qvld),
    .phy_a_rdata         (phy7_a_rdata),
    .phy_a_rdinv         (phy7_a_rdinv),
    .phy_b_ld            (phy7_b_ld),
    .phy_b_write         (phy7_b_write),
    .phy_b_addr          (phy7_b_addr),
    .phy_b_ainv          (phy7_b_ainv),
    .phy_b_ap            (phy7_b_ap),
    .phy_b_wdata         (phy7_b_wdata),
    .phy_b_wdinv         (phy7_b_wdinv),
    .phy_b_qvld          (phy7_b_qvld),
    .phy_b_rdata         (phy7_b_rdata),
    .phy_b_rdinv         (phy7_b_rdinv),
    .phy_cfg             (phy7_cfg),
    .phy_pe_n            (phy7_pe_n)
  );

  // Log each channel's errors
  for (genvar c = 0; c < CHANNELS; c++) begin : g_log
    qdrc_error_log u_error_log (
      .clk              (ck_core),
      .core_rst_n       (core_reset_n),
      .log_a_ecc_valid  (log_ecc_valid[2*c]),
      .log_a_ecc_double (log_ecc_double[2*c]),
      .log_a_ecc_addr   (log_ecc_addr[2*c]),
      .log_b_ecc_valid  (log_ecc_valid[2*c+1]),
      .log_b_ecc_double (log_ecc_double[2*c+1]),
      .log_b_ecc_addr   (log_ecc_addr[2*c+1]),
      .log_parity       (log_parity[c]),
      .log_clear_fail   (log_clear_fail[c]),
      .log_replay_done  (log_replay_done[c]),
      .log_fatal        (log_fatal[c]),
      .clear_counters   (log_clear_counters[c]),
      .read_index       (log_read_index),
      .read_data        (log_read_data[c]),
      .fatal            (log_fatal_seen[c])
    );
  end

  // Serve the register map on AXI4-Lite
  qdrc_axi_regs u_axi_regs (
    .ck_core             (ck_core),
    .core_rst_n          (core_reset_n),
    .core_early_rst_n    (core_early_reset_n),
    .aclk                (aclk),
    .axi_rst_n           (axi_reset_n),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .log_read_index      (log_read_index),
    .log_read_data       (log_read_data),
    .log_fatal           (log_fatal_seen),
    .log_clear_counters  (log_clear_counters)
  );

  // Pass the partitions' chains out, and tie the top's own low until they are stitched
  assign scan_out = {{TOP_OWN_SCAN_CHAINS{1'b0}}, channel_scan_out};

  // Collect the inputs that nothing reads yet (the top's own scan chains, the channels'
  // scan outputs and the AXI protection bits)
  assign unused_inputs = ^{scan_in[TOP_SCAN_CHAINS-1:CHANNEL_SCAN_BITS], channel_scan_out,
                           s_axi_awprot, s_axi_arprot};

endmodule
