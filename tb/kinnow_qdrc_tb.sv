// Kinnow-QDRC top-level testbench

module kinnow_qdrc_tb;
  import qdrc_pkg::*;
  import kinnow_qdrc_tb_pkg::*;

  // clocks, resets and test pins
  logic ck_core;
  logic aclk;
  logic core_rst_n;
  logic aresetn;
  logic scan_en;
  logic test_mode;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  // client ports
  logic        req_valid  [CLIENTS];
  logic        req_ready  [CLIENTS];
  logic        req_write  [CLIENTS];
  logic [20:0] req_addr   [CLIENTS];
  logic [63:0] req_wdata  [CLIENTS];
  logic [5:0]  req_tag    [CLIENTS];
  logic        rsp_valid  [CLIENTS];
  logic        rsp_ready  [CLIENTS];
  logic [63:0] rsp_rdata  [CLIENTS];
  logic [5:0]  rsp_tag    [CLIENTS];
  logic [1:0]  rsp_status [CLIENTS];

  // device ports, indexed 2 * channel + port
  logic        phy_ld    [CLIENTS];
  logic        phy_write [CLIENTS];
  logic [20:0] phy_addr  [CLIENTS];
  logic        phy_ainv  [CLIENTS];
  logic        phy_ap    [CLIENTS];
  logic [71:0] phy_wdata [CLIENTS];
  logic [3:0]  phy_wdinv [CLIENTS];
  logic        phy_rclk  [CLIENTS];
  logic        phy_qvld  [CLIENTS];
  logic [71:0] phy_rdata [CLIENTS];
  logic [3:0]  phy_rdinv [CLIENTS];
  logic        phy_cfg   [CHANNELS];
  logic        phy_pe_n  [CHANNELS];

  // AXI4-Lite
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  kinnow_qdrc dut (
    .ck_core        (ck_core),
    .core_rst_n     (core_rst_n),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cl0_req_valid  (req_valid[0]),
    .cl0_req_ready  (req_ready[0]),
    .cl0_req_write  (req_write[0]),
    .cl0_req_addr   (req_addr[0]),
    .cl0_req_wdata  (req_wdata[0]),
    .cl0_req_tag    (req_tag[0]),
    .cl0_rsp_valid  (rsp_valid[0]),
    .cl0_rsp_ready  (rsp_ready[0]),
    .cl0_rsp_rdata  (rsp_rdata[0]),
    .cl0_rsp_tag    (rsp_tag[0]),
    .cl0_rsp_status (rsp_status[0]),
    .cl1_req_valid  (req_valid[1]),
    .cl1_req_ready  (req_ready[1]),
    .cl1_req_write  (req_write[1]),
    .cl1_req_addr   (req_addr[1]),
    .cl1_req_wdata  (req_wdata[1]),
    .cl1_req_tag    (req_tag[1]),
    .cl1_rsp_valid  (rsp_valid[1]),
    .cl1_rsp_ready  (rsp_ready[1]),
    .cl1_rsp_rdata  (rsp_rdata[1]),
    .cl1_rsp_tag    (rsp_tag[1]),
    .cl1_rsp_status (rsp_status[1]),
    .cl2_req_valid  (req_valid[2]),
    .cl2_req_ready  (req_ready[2]),
    .cl2_req_write  (req_write[2]),
    .cl2_req_addr   (req_addr[2]),
    .cl2_req_wdata  (req_wdata[2]),
    .cl2_req_tag    (req_tag[2]),
    .cl2_rsp_valid  (rsp_valid[2]),
    .cl2_rsp_ready  (rsp_ready[2]),
    .cl2_rsp_rdata  (rsp_rdata[2]),
    .cl2_rsp_tag    (rsp_tag[2]),
    .cl2_rsp_status (rsp_status[2]),
    .cl3_req_valid  (req_valid[3]),
    .cl3_req_ready  (req_ready[3]),
    .cl3_req_write  (req_write[3]),
    .cl3_req_addr   (req_addr[3]),
    .cl3_req_wdata  (req_wdata[3]),
    .cl3_req_tag    (req_tag[3]),
    .cl3_rsp_valid  (rsp_valid[3]),
    .cl3_rsp_ready  (rsp_ready[3]),
    .cl3_rsp_rdata  (rsp_rdata[3]),
    .cl3_rsp_tag    (rsp_tag[3]),
    .cl3_rsp_status (rsp_status[3]),
    .cl4_req_valid  (req_valid[4]),
    .cl4_req_ready  (req_ready[4]),
    .cl4_req_write  (req_write[4]),
    .cl4_req_addr   (req_addr[4]),
    .cl4_req_wdata  (req_wdata[4]),
    .cl4_req_tag    (req_tag[4]),
    .cl4_rsp_valid  (rsp_valid[4]),
    .cl4_rsp_ready  (rsp_ready[4]),
    .cl4_rsp_rdata  (rsp_rdata[4]),
    .cl4_rsp_tag    (rsp_tag[4]),
    .cl4_rsp_status (rsp_status[4]),
    .cl5_req_valid  (req_valid[5]),
    .cl5_req_ready  (req_ready[5]),
    .cl5_req_write  (req_write[5]),
    .cl5_req_addr   (req_addr[5]),
    .cl5_req_wdata  (req_wdata[5]),
    .cl5_req_tag    (req_tag[5]),
    .cl5_rsp_valid  (rsp_valid[5]),
    .cl5_rsp_ready  (rsp_ready[5]),
    .cl5_rsp_rdata  (rsp_rdata[5]),
    .cl5_rsp_tag    (rsp_tag[5]),
    .cl5_rsp_status (rsp_status[5]),
    .cl6_req_valid  (req_valid[6]),
    .cl6_req_ready  (req_ready[6]),
    .cl6_req_write  (req_write[6]),
    .cl6_req_addr   (req_addr[6]),
    .cl6_req_wdata  (req_wdata[6]),
    .cl6_req_tag    (req_tag[6]),
    .cl6_rsp_valid  (rsp_valid[6]),
    .cl6_rsp_ready  (rsp_ready[6]),
    .cl6_rsp_rdata  (rsp_rdata[6]),
    .cl6_rsp_tag    (rsp_tag[6]),
    .cl6_rsp_status (rsp_status[6]),
    .cl7_req_valid  (req_valid[7]),
    .cl7_req_ready  (req_ready[7]),
    .cl7_req_write  (req_write[7]),
    .cl7_req_addr   (req_addr[7]),
    .cl7_req_wdata  (req_wdata[7]),
    .cl7_req_tag    (req_tag[7]),
    .cl7_rsp_valid  (rsp_valid[7]),
    .cl7_rsp_ready  (rsp_ready[7]),
    .cl7_rsp_rdata  (rsp_rdata[7]),
    .cl7_rsp_tag    (rsp_tag[7]),
    .cl7_rsp_status (rsp_status[7]),
    .cl8_req_valid  (req_valid[8]),
    .cl8_req_ready  (req_ready[8]),
    .cl8_req_write  (req_write[8]),
    .cl8_req_addr   (req_addr[8]),
    .cl8_req_wdata  (req_wdata[8]),
    .cl8_req_tag    (req_tag[8]),
    .cl8_rsp_valid  (rsp_valid[8]),
    .cl8_rsp_ready  (rsp_ready[8]),
    .cl8_rsp_rdata  (rsp_rdata[8]),
    .cl8_rsp_tag    (rsp_tag[8]),
    .cl8_rsp_status (rsp_status[8]),
    .cl9_req_valid  (req_valid[9]),
    .cl9_req_ready  (req_ready[9]),
    .cl9_req_write  (req_write[9]),
    .cl9_req_addr   (req_addr[9]),
    .cl9_req_wdata  (req_wdata[9]),
    .cl9_req_tag    (req_tag[9]),
    .cl9_rsp_valid  (rsp_valid[9]),
    .cl9_rsp_ready  (rsp_ready[9]),
    .cl9_rsp_rdata  (rsp_rdata[9]),
    .cl9_rsp_tag    (rsp_tag[9]),
    .cl9_rsp_status (rsp_status[9]),
    .cl10_req_valid (req_valid[10]),
    .cl10_req_ready (req_ready[10]),
    .cl10_req_write (req_write[10]),
    .cl10_req_addr  (req_addr[10]),
    .cl10_req_wdata (req_wdata[10]),
    .cl10_req_tag   (req_tag[10]),
    .cl10_rsp_valid (rsp_valid[10]),
    .cl10_rsp_ready (rsp_ready[10]),
    .cl10_rsp_rdata (rsp_rdata[10]),
    .cl10_rsp_tag   (rsp_tag[10]),
    .cl10_rsp_status(rsp_status[10]),
    .cl11_req_valid (req_valid[11]),
    .cl11_req_ready (req_ready[11]),
    .cl11_req_write (req_write[11]),
    .cl11_req_addr  (req_addr[11]),
    .cl11_req_wdata (req_wdata[11]),
    .cl11_req_tag   (req_tag[11]),
    .cl11_rsp_valid (rsp_valid[11]),
    .cl11_rsp_ready (rsp_ready[11]),
    .cl11_rsp_rdata (rsp_rdata[11]),
    .cl11_rsp_tag   (rsp_tag[11]),
    .cl11_rsp_status(rsp_status[11]),
    .cl12_req_valid (req_valid[12]),
    .cl12_req_ready (req_ready[12]),
    .cl12_req_write (req_write[12]),
    .cl12_req_addr  (req_addr[12]),
    .cl12_req_wdata (req_wdata[12]),
    .cl12_req_tag   (req_tag[12]),
    .cl12_rsp_valid (rsp_valid[12]),
    .cl12_rsp_ready (rsp_ready[12]),
    .cl12_rsp_rdata (rsp_rdata[12]),
    .cl12_rsp_tag   (rsp_tag[12]),
    .cl12_rsp_status(rsp_status[12]),
    .cl13_req_valid (req_valid[13]),
    .cl13_req_ready (req_ready[13]),
    .cl13_req_write (req_write[13]),
    .cl13_req_addr  (req_addr[13]),
    .cl13_req_wdata (req_wdata[13]),
    .cl13_req_tag   (req_tag[13]),
    .cl13_rsp_valid (rsp_valid[13]),
    .cl13_rsp_ready (rsp_ready[13]),
    .cl13_rsp_rdata (rsp_rdata[13]),
    .cl13_rsp_tag   (rsp_tag[13]),
    .cl13_rsp_status(rsp_status[13]),
    .cl14_req_valid (req_valid[14]),
    .cl14_req_ready (req_ready[14]),
    .cl14_req_write (req_write[14]),
    .cl14_req_addr  (req_addr[14]),
    .cl14_req_wdata (req_wdata[14]),
    .cl14_req_tag   (req_tag[14]),
    .cl14_rsp_valid (rsp_valid[14]),
    .cl14_rsp_ready (rsp_ready[14]),
    .cl14_rsp_rdata (rsp_rdata[14]),
    .cl14_rsp_tag   (rsp_tag[14]),
    .cl14_rsp_status(rsp_status[14]),
    .cl15_req_valid (req_valid[15]),
    .cl15_req_ready (req_ready[15]),
    .cl15_req_write (req_write[15]),
    .cl15_req_addr  (req_addr[15]),
    .cl15_req_wdata (req_wdata[15]),
    .cl15_req_tag   (req_tag[15]),
    .cl15_rsp_valid (rsp_valid[15]),
    .cl15_rsp_ready (rsp_ready[15]),
    .cl15_rsp_rdata (rsp_rdata[15]),
    .cl15_rsp_tag   (rsp_tag[15]),
    .cl15_rsp_status(rsp_status[15]),
    .phy0_a_ld      (phy_ld[0]),
    .phy0_a_write   (phy_write[0]),
    .phy0_a_addr    (phy_addr[0]),
    .phy0_a_ainv    (phy_ainv[0]),
    .phy0_a_ap      (phy_ap[0]),
    .phy0_a_wdata   (phy_wdata[0]),
    .phy0_a_wdinv   (phy_wdinv[0]),
    .phy0_a_rclk    (phy_rclk[0]),
    .phy0_a_qvld    (phy_qvld[0]),
    .phy0_a_rdata   (phy_rdata[0]),
    .phy0_a_rdinv   (phy_rdinv[0]),
    .phy0_b_ld      (phy_ld[1]),
    .phy0_b_write   (phy_write[1]),
    .phy0_b_addr    (phy_addr[1]),
    .phy0_b_ainv    (phy_ainv[1]),
    .phy0_b_ap      (phy_ap[1]),
    .phy0_b_wdata   (phy_wdata[1]),
    .phy0_b_wdinv   (phy_wdinv[1]),
    .phy0_b_rclk    (phy_rclk[1]),
    .phy0_b_qvld    (phy_qvld[1]),
    .phy0_b_rdata   (phy_rdata[1]),
    .phy0_b_rdinv   (phy_rdinv[1]),
    .phy0_cfg       (phy_cfg[0]),
    .phy0_pe_n      (phy_pe_n[0]),
    .phy1_a_ld      (phy_ld[2]),
    .phy1_a_write   (phy_write[2]),
    .phy1_a_addr    (phy_addr[2]),
    .phy1_a_ainv    (phy_ainv[2]),
    .phy1_a_ap      (phy_ap[2]),
    .phy1_a_wdata   (phy_wdata[2]),
    .phy1_a_wdinv   (phy_wdinv[2]),
    .phy1_a_rclk    (phy_rclk[2]),
    .phy1_a_qvld    (phy_qvld[2]),
    .phy1_a_rdata   (phy_rdata[2]),
    .phy1_a_rdinv   (phy_rdinv[2]),
    .phy1_b_ld      (phy_ld[3]),
    .phy1_b_write   (phy_write[3]),
    .phy1_b_addr    (phy_addr[3]),
    .phy1_b_ainv    (phy_ainv[3]),
    .phy1_b_ap      (phy_ap[3]),
    .phy1_b_wdata   (phy_wdata[3]),
    .phy1_b_wdinv   (phy_wdinv[3]),
    .phy1_b_rclk    (phy_rclk[3]),
    .phy1_b_qvld    (phy_qvld[3]),
    .phy1_b_rdata   (phy_rdata[3]),
    .phy1_b_rdinv   (phy_rdinv[3]),
    .phy1_cfg       (phy_cfg[1]),
    .phy1_pe_n      (phy_pe_n[1]),
    .phy2_a_ld      (phy_ld[4]),
    .phy2_a_write   (phy_write[4]),
    .phy2_a_addr    (phy_addr[4]),
    .phy2_a_ainv    (phy_ainv[4]),
    .phy2_a_ap      (phy_ap[4]),
    .phy2_a_wdata   (phy_wdata[4]),
    .phy2_a_wdinv   (phy_wdinv[4]),
    .phy2_a_rclk    (phy_rclk[4]),
    .phy2_a_qvld    (phy_qvld[4]),
    .phy2_a_rdata   (phy_rdata[4]),
    .phy2_a_rdinv   (phy_rdinv[4]),
    .phy2_b_ld      (phy_ld[5]),
    .phy2_b_write   (phy_write[5]),
    .phy2_b_addr    (phy_addr[5]),
    .phy2_b_ainv    (phy_ainv[5]),
    .phy2_b_ap      (phy_ap[5]),
    .phy2_b_wdata   (phy_wdata[5]),
    .phy2_b_wdinv   (phy_wdinv[5]),
    .phy2_b_rclk    (phy_rclk[5]),
    .phy2_b_qvld    (phy_qvld[5]),
    .phy2_b_rdata   (phy_rdata[5]),
    .phy2_b_rdinv   (phy_rdinv[5]),
    .phy2_cfg       (phy_cfg[2]),
    .phy2_pe_n      (phy_pe_n[2]),
    .phy3_a_ld      (phy_ld[6]),
    .phy3_a_write   (phy_write[6]),
    .phy3_a_addr    (phy_addr[6]),
    .phy3_a_ainv    (phy_ainv[6]),
    .phy3_a_ap      (phy_ap[6]),
    .phy3_a_wdata   (phy_wdata[6]),
    .phy3_a_wdinv   (phy_wdinv[6]),
    .phy3_a_rclk    (phy_rclk[6]),
    .phy3_a_qvld    (phy_qvld[6]),
    .phy3_a_rdata   (phy_rdata[6]),
    .phy3_a_rdinv   (phy_rdinv[6]),
    .phy3_b_ld      (phy_ld[7]),
    .phy3_b_write   (phy_write[7]),
    .phy3_b_addr    (phy_addr[7]),
    .phy3_b_ainv    (phy_ainv[7]),
    .phy3_b_ap      (phy_ap[7]),
    .phy3_b_wdata   (phy_wdata[7]),
    .phy3_b_wdinv   (phy_wdinv[7]),
    .phy3_b_rclk    (phy_rclk[7]),
    .phy3_b_qvld    (phy_qvld[7]),
    .phy3_b_rdata   (phy_rdata[7]),
    .phy3_b_rdinv   (phy_rdinv[7]),
    .phy3_cfg       (phy_cfg[3]),
    .phy3_pe_n      (phy_pe_n[3]),
    .phy4_a_ld      (phy_ld[8]),
    .phy4_a_write   (phy_write[8]),
    .phy4_a_addr    (phy_addr[8]),
    .phy4_a_ainv    (phy_ainv[8]),
    .phy4_a_ap      (phy_ap[8]),
    .phy4_a_wdata   (phy_wdata[8]),
    .phy4_a_wdinv   (phy_wdinv[8]),
    .phy4_a_rclk    (phy_rclk[8]),
    .phy4_a_qvld    (phy_qvld[8]),
    .phy4_a_rdata   (phy_rdata[8]),
    .phy4_a_rdinv   (phy_rdinv[8]),
    .phy4_b_ld      (phy_ld[9]),
    .phy4_b_write   (phy_write[9]),
    .phy4_b_addr    (phy_addr[9]),
    .phy4_b_ainv    (phy_ainv[9]),
    .phy4_b_ap      (phy_ap[9]),
    .phy4_b_wdata   (phy_wdata[9]),
    .phy4_b_wdinv   (phy_wdinv[9]),
    .phy4_b_rclk    (phy_rclk[9]),
    .phy4_b_qvld    (phy_qvld[9]),
    .phy4_b_rdata   (phy_rdata[9]),
    .phy4_b_rdinv   (phy_rdinv[9]),
    .phy4_cfg       (phy_cfg[4]),
    .phy4_pe_n      (phy_pe_n[4]),
    .phy5_a_ld      (phy_ld[10]),
    .phy5_a_write   (phy_write[10]),
    .phy5_a_addr    (phy_addr[10]),
    .phy5_a_ainv    (phy_ainv[10]),
    .phy5_a_ap      (phy_ap[10]),
    .phy5_a_wdata   (phy_wdata[10]),
    .phy5_a_wdinv   (phy_wdinv[10]),
    .phy5_a_rclk    (phy_rclk[10]),
    .phy5_a_qvld    (phy_qvld[10]),
    .phy5_a_rdata   (phy_rdata[10]),
    .phy5_a_rdinv   (phy_rdinv[10]),
    .phy5_b_ld      (phy_ld[11]),
    .phy5_b_write   (phy_write[11]),
    .phy5_b_addr    (phy_addr[11]),
    .phy5_b_ainv    (phy_ainv[11]),
    .phy5_b_ap      (phy_ap[11]),
    .phy5_b_wdata   (phy_wdata[11]),
    .phy5_b_wdinv   (phy_wdinv[11]),
    .phy5_b_rclk    (phy_rclk[11]),
    .phy5_b_qvld    (phy_qvld[11]),
    .phy5_b_rdata   (phy_rdata[11]),
    .phy5_b_rdinv   (phy_rdinv[11]),
    .phy5_cfg       (phy_cfg[5]),
    .phy5_pe_n      (phy_pe_n[5]),
    .phy6_a_ld      (phy_ld[12]),
    .phy6_a_write   (phy_write[12]),
    .phy6_a_addr    (phy_addr[12]),
    .phy6_a_ainv    (phy_ainv[12]),
    .phy6_a_ap      (phy_ap[12]),
    .phy6_a_wdata   (phy_wdata[12]),
    .phy6_a_wdinv   (phy_wdinv[12]),
    .phy6_a_rclk    (phy_rclk[12]),
    .phy6_a_qvld    (phy_qvld[12]),
    .phy6_a_rdata   (phy_rdata[12]),
    .phy6_a_rdinv   (phy_rdinv[12]),
    .phy6_b_ld      (phy_ld[13]),
    .phy6_b_write   (phy_write[13]),
    .phy6_b_addr    (phy_addr[13]),
    .phy6_b_ainv    (phy_ainv[13]),
    .phy6_b_ap      (phy_ap[13]),
    .phy6_b_wdata   (phy_wdata[13]),
    .phy6_b_wdinv   (phy_wdinv[13]),
    .phy6_b_rclk    (phy_rclk[13]),
    .phy6_b_qvld    (phy_qvld[13]),
    .phy6_b_rdata   (phy_rdata[13]),
    .phy6_b_rdinv   (phy_rdinv[13]),
    .phy6_cfg       (phy_cfg[6]),
    .phy6_pe_n      (phy_pe_n[6]),
    .phy7_a_ld      (phy_ld[14]),
    .phy7_a_write   (phy_write[14]),
    .phy7_a_addr    (phy_addr[14]),
    .phy7_a_ainv    (phy_ainv[14]),
    .phy7_a_ap      (phy_ap[14]),
    .phy7_a_wdata   (phy_wdata[14]),
    .phy7_a_wdinv   (phy_wdinv[14]),
    .phy7_a_rclk    (phy_rclk[14]),
    .phy7_a_qvld    (phy_qvld[14]),
    .phy7_a_rdata   (phy_rdata[14]),
    .phy7_a_rdinv   (phy_rdinv[14]),
    .phy7_b_ld      (phy_ld[15]),
    .phy7_b_write   (phy_write[15]),
    .phy7_b_addr    (phy_addr[15]),
    .phy7_b_ainv    (phy_ainv[15]),
    .phy7_b_ap      (phy_ap[15]),
    .phy7_b_wdata   (phy_wdata[15]),
    .phy7_b_wdinv   (phy_wdinv[15]),
    .phy7_b_rclk    (phy_rclk[15]),
    .phy7_b_qvld    (phy_qvld[15]),
    .phy7_b_rdata   (phy_rdata[15]),
    .phy7_b_rdinv   (phy_rdinv[15]),
    .phy7_cfg       (phy_cfg[7]),
    .phy7_pe_n      (phy_pe_n[7]),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp)
  );

  // devices
  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    qdr4_device u_device (
      .ck_core (ck_core),
      .channel (c),
      .a_ld    (phy_ld[2 * c]),
      .a_write (phy_write[2 * c]),
      .a_addr  (phy_addr[2 * c]),
      .a_ainv  (phy_ainv[2 * c]),
      .a_ap    (phy_ap[2 * c]),
      .a_wdata (phy_wdata[2 * c]),
      .a_wdinv (phy_wdinv[2 * c]),
      .a_rclk  (phy_rclk[2 * c]),
      .a_qvld  (phy_qvld[2 * c]),
      .a_rdata (phy_rdata[2 * c]),
      .a_rdinv (phy_rdinv[2 * c]),
      .b_ld    (phy_ld[2 * c + 1]),
      .b_write (phy_write[2 * c + 1]),
      .b_addr  (phy_addr[2 * c + 1]),
      .b_ainv  (phy_ainv[2 * c + 1]),
      .b_ap    (phy_ap[2 * c + 1]),
      .b_wdata (phy_wdata[2 * c + 1]),
      .b_wdinv (phy_wdinv[2 * c + 1]),
      .b_rclk  (phy_rclk[2 * c + 1]),
      .b_qvld  (phy_qvld[2 * c + 1]),
      .b_rdata (phy_rdata[2 * c + 1]),
      .b_rdinv (phy_rdinv[2 * c + 1]),
      .cfg     (phy_cfg[c]),
      .pe_n    (phy_pe_n[c])
    );
  end

  // clients
  for (genvar p = 0; p < CLIENTS; p++) begin : client
    kinnow_client_agent u_agent (
      .ck_core    (ck_core),
      .index      (p),
      .req_valid  (req_valid[p]),
      .req_ready  (req_ready[p]),
      .req_write  (req_write[p]),
      .req_addr   (req_addr[p]),
      .req_wdata  (req_wdata[p]),
      .req_tag    (req_tag[p]),
      .rsp_valid  (rsp_valid[p]),
      .rsp_ready  (rsp_ready[p]),
      .rsp_rdata  (rsp_rdata[p]),
      .rsp_tag    (rsp_tag[p]),
      .rsp_status (rsp_status[p])
    );
  end

  kinnow_axi_master u_axi (
    .aclk          (aclk),
    .aresetn       (aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // register map
  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_FATAL     = 12'h004;
  localparam logic [11:0] REG_SCRATCH   = 12'h008;
  localparam logic [11:0] REG_CORRECTED = 12'h100;
  localparam logic [11:0] REG_UNCORRECTABLE = 12'h104;
  localparam logic [11:0] REG_PARITY    = 12'h108;
  localparam logic [11:0] REG_CLEAR_FAIL = 12'h10C;
  localparam logic [11:0] REG_LAST_ECC  = 12'h110;
  localparam logic [11:0] REG_STATUS    = 12'h114;
  localparam logic [11:0] REG_CLEAR     = 12'h118;
  localparam logic [31:0] ID_VALUE      = 32'h4B51_0001;

  // Allow 8 cycles from core_rst_n falling to every output showing the reset, for the synchronizer, the
  // two cycles by which the stretched reset follows it, the partition's own reset register, the output
  // registers and a cycle of margin
  localparam int RESET_REACH = 8;

  // poisoned write word as driven in a core reset
  localparam logic [71:0] POISON_DRIVEN      = 72'hFC_FFFF_FFFF_FFFF_FFFF;
  localparam logic [3:0]  POISON_DRIVEN_DINV = 4'hF;

  // run settings
  string       test_name;
  int          seed;
  int          forced_latency;
  bit          drift;
  bit          fence_after;
  bit          reset_fall_after;
  bit          staging_after;
  longint      watchdog_cycles;
  real         rclk_phase [2];
  bit          clocks_configured;
  logic [20:0] pool_base  [CLIENTS];
  longint      core_release_cycle;
  bit          watch_first;
  longint      first_taken [CLIENTS];

  function automatic logic [11:0] channel_register(int channel, logic [11:0] offset);
    return offset + 12'(32 * channel);
  endfunction

  // core clock with aclk at half its rate, rising edges aligned
  initial begin
    ck_core = 1'b0;
    aclk = 1'b0;
    wait (clocks_configured);
    forever begin
      #(period_ns / 2.0);
      ck_core = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      ck_core = 1'b0;
    end
  end

  always @(negedge ck_core)
    cycle = cycle + 1;

  // Drive the read clocks as two pairs of opposite phase, because every distinct phase costs the simulator a
  // time step. With drift a pair's phase wanders by 1 ps a cycle within a band.
  logic rclk_group [4];

  for (genvar q = 0; q < CLIENTS; q++) begin : read_clock
    assign phy_rclk[q] = rclk_group[q % 4];
  end

  for (genvar pair = 0; pair < 2; pair++) begin : read_clock_pair
    initial begin
      real offset;
      real lowest;
      real highest;
      real step;
      real direction;
      rclk_group[2 * pair] = 1'b0;
      rclk_group[2 * pair + 1] = 1'b1;
      wait (clocks_configured);
      offset = rclk_phase[pair];
      lowest = (offset - 0.2 * period_ns > 0.05 * period_ns) ? offset - 0.2 * period_ns : 0.05 * period_ns;
      highest = (offset + 0.2 * period_ns < 0.45 * period_ns) ? offset + 0.2 * period_ns : 0.45 * period_ns;
      direction = 1.0;
      #(period_ns / 2.0 + offset);
      forever begin
        rclk_group[2 * pair] = 1'b1;
        rclk_group[2 * pair + 1] = 1'b0;
        #(period_ns / 2.0);
        rclk_group[2 * pair] = 1'b0;
        rclk_group[2 * pair + 1] = 1'b1;
        step = 0.0;
        if (drift) begin
          if (offset + direction * 0.001 > highest || offset + direction * 0.001 < lowest)
            direction = -direction;
          step = direction * 0.001;
          offset = offset + step;
        end
        #(period_ns / 2.0 + step);
      end
    end
  end

  // Hold every client and the PHY quiet while the core is in reset
  always @(posedge ck_core) begin
    if (core_in_reset)
      for (int p = 0; p < CLIENTS; p++)
        if (req_ready[p] || rsp_valid[p])
          report_error($sformatf("client %0d: ready %0d response valid %0d while the core is in reset",
                                 p, req_ready[p], rsp_valid[p]));
    if (cycle > watchdog_cycles) begin
      report_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // traffic, drain and read-back tasks
  task automatic wait_cycles(int count);
    repeat (count) @(posedge ck_core);
  endtask

  function automatic void set_traffic(int client, int read_pct, int valid_pct, int ready_pct, int pool_bits);
    traffic[client].enable = 1;
    traffic[client].read_pct = read_pct;
    traffic[client].valid_pct = valid_pct;
    traffic[client].ready_pct = ready_pct;
    traffic[client].pool_bits = pool_bits;
    traffic[client].base = pool_base[client];
    traffic[client].remaining = -1;
  endfunction

  function automatic void all_traffic(int read_pct, int valid_pct, int ready_pct, int pool_bits);
    for (int p = 0; p < CLIENTS; p++)
      set_traffic(p, read_pct, valid_pct, ready_pct, pool_bits);
  endfunction

  function automatic void stop_traffic();
    for (int p = 0; p < CLIENTS; p++)
      traffic[p].enable = 0;
  endfunction

  function automatic void set_ready(int ready_pct);
    for (int p = 0; p < CLIENTS; p++)
      traffic[p].ready_pct = ready_pct;
  endfunction

  function automatic bit quiet();
    for (int p = 0; p < CLIENTS; p++) begin
      if (directed[p].size() != 0 || expected[p].size() != 0 || req_valid[p])
        return 0;
      if (outstanding[p].size() != 0 && !fatal_allowed[p / 2])
        return 0;
    end
    return 1;
  endfunction

  // Stop new traffic and wait until every read is answered and every write is at its device
  task automatic drain(int limit);
    longint start;
    stop_traffic();
    set_ready(100);
    start = cycle;
    while (!quiet() && cycle - start < limit)
      @(posedge ck_core);
    if (!quiet()) begin
      for (int p = 0; p < CLIENTS; p++)
        if (directed[p].size() || expected[p].size() || outstanding[p].size() || req_valid[p])
          report_error($sformatf("drain: client %0d still has %0d queued, %0d reads and %0d writes open, ready %0d",
                                 p, directed[p].size(), expected[p].size(), outstanding[p].size(), req_ready[p]));
    end
    wait_cycles(2 * WINDOW);
  endtask

  function automatic void read_pool(int client, int pool_bits);
    request_t request;
    for (int a = 0; a < (1 << pool_bits); a++) begin
      request.write = 0;
      request.addr = (pool_base[client] & ~21'((1 << pool_bits) - 1)) | 21'(a);
      request.data = '0;
      directed[client].push_back(request);
    end
  endfunction

  function automatic void push_access(int client, bit write, logic [20:0] addr, logic [63:0] data);
    request_t request;
    request.write = write;
    request.addr = addr;
    request.data = data;
    directed[client].push_back(request);
  endfunction

  // Read back every pool address of every client
  task automatic sweep(int pool_bits);
    note($sformatf("reading back every client's %0d pool addresses", 1 << pool_bits));
    for (int p = 0; p < CLIENTS; p++)
      read_pool(p, pool_bits);
    drain(4000);
  endtask

  // register access through the AXI4-Lite master
  task automatic register_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit aborted;
    u_axi.read(addr, 0, data, resp, aborted);
    if (aborted)
      report_error($sformatf("AXI: read of %h ended early", addr));
    else if (resp != 2'b00)
      report_error($sformatf("AXI: read of %h answered %0d, not OKAY", addr, resp));
  endtask

  task automatic register_write(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    bit aborted;
    u_axi.write(addr, data, 0, resp, aborted);
    if (aborted)
      report_error($sformatf("AXI: write of %h ended early", addr));
    else if (resp != 2'b00)
      report_error($sformatf("AXI: write of %h answered %0d, not OKAY", addr, resp));
  endtask

  task automatic register_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                                 input string name);
    logic [31:0] data;
    register_read(addr, data);
    if ((data & mask) != (value & mask))
      report_error($sformatf("register %s (%h) reads %h, expected %h under mask %h", name, addr, data, value, mask));
  endtask

  // Pulse core_rst_n low. The design sees it after its synchronizer and holds it 24 cycles longer.
  task automatic core_reset_pulse(int low_cycles);
    @(posedge ck_core);
    core_rst_n <= 1'b0;
    core_reset_grace = 1;
    note($sformatf("core_rst_n low for %0d cycles", low_cycles));
    fork
      begin
        wait_cycles(low_cycles);
        core_rst_n <= 1'b1;
        core_release_cycle = cycle;
      end
      begin
        wait_cycles(RESET_REACH);
        flush_for_core_reset();
        core_in_reset = 1;
      end
    join

    // Settle open addresses once the last cut-off write has reached its device, 5 cycles after its command
    wait_cycles(7);
    note($sformatf("%0d open addresses settled from the devices", resolve_uncertain()));
    for (int c = 0; c < CHANNELS; c++) begin
      fatal_allowed[c] = 0;
      fatal_required[c] = 0;
      fatal_seen[c] = 0;
    end
    while (cycle < core_release_cycle + RESET_STRETCH)
      @(posedge ck_core);
    core_in_reset = 0;
    wait_cycles(10);
    core_reset_grace = 0;
    for (int p = 0; p < CLIENTS; p++)
      flushed[p].delete();
  endtask

  // Wait for every client port to become ready
  task automatic wait_ready(int limit);
    longint start;
    bit all;
    start = cycle;
    do begin
      @(posedge ck_core);
      all = 1;
      for (int p = 0; p < CLIENTS; p++)
        all &= req_ready[p];
    end while (!all && cycle - start < limit);
    if (!all)
      report_error($sformatf("client ports not ready %0d cycles after the reset", limit));
  endtask

  // Print the run's figures and verdict
  function automatic void finish_run();
    int read_worst;
    int write_worst;
    read_worst = 0;
    write_worst = 0;
    for (int p = 0; p < CLIENTS; p++) begin
      if (read_latency_max[p] > read_worst)
        read_worst = read_latency_max[p];
      if (write_latency_max[p] > write_worst)
        write_worst = write_latency_max[p];
    end
    note($sformatf("worst read latency %0d cycles, worst write latency to the device %0d cycles",
                   read_worst, write_worst));
    note($sformatf("write data at worst %0d cycles after its command on the PHY port (limit 7)", write_delay_worst));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Saturate every client with uniformly random reads and writes and measure busy command slots
  task automatic test_workload();
    longint start;
    longint window;
    real lowest;
    real share;
    real mean;
    int lowest_port;
    all_traffic(50, 100, 95, 21);
    note("workload: every client saturating, random addresses, half reads");
    wait_cycles(400);
    for (int p = 0; p < CLIENTS; p++)
      busy[p] = 0;
    measuring = 1;
    start = cycle;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    wait_cycles(4000);
    measuring = 0;
    window = cycle - start;
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    lowest = 100.0;
    lowest_port = 0;
    mean = 0.0;
    for (int p = 0; p < CLIENTS; p++) begin
      share = 100.0 * real'(busy[p]) / real'(window);
      mean += share / CLIENTS;
      if (share < lowest) begin
        lowest = share;
        lowest_port = p;
      end
    end
    note($sformatf("busy command slots over %0d cycles: mean %0.2f%%, lowest %0.2f%% on channel %0d port %s",
                   window, mean, lowest, lowest_port / 2, lowest_port % 2 ? "b" : "a"));
    $display("FIGURE slot_busy_min_pct %0.2f", lowest);
    $display("FIGURE queue_depth %0d", QUEUE_DEPTH);
    drain(3000);
  endtask

  task automatic test_reads();
    note("reads only, on pools of 4096 addresses that were never written");
    all_traffic(100, 90, 90, 12);
    wait_cycles(1500);
    drain(3000);
  endtask

  task automatic test_writes();
    note("writes only, on pools of 128 addresses");
    all_traffic(0, 95, 100, 7);
    wait_cycles(600);

    // With no read in flight the clear waits for the last access alone. The stop also lets the
    // writes pile up, and on some ports the staging slots run out.
    note("a parity error on one port of every device in the stream of writes");
    for (int c = 0; c < CHANNELS; c++)
      flip_next[c][c % 2] = 1;
    wait_cycles(600);
    drain(3000);
    sweep(7);
  endtask

  // Same-address sequences on one port, then on both ports of a device
  task automatic test_order();
    logic [20:0] addr;
    logic [20:0] other;
    note("one port: random reads and writes on 4 addresses, back to back");
    all_traffic(50, 100, 100, 2);
    wait_cycles(500);
    note("one port: read, write, read on one address in consecutive cycles");
    stop_traffic();
    for (int p = 0; p < CLIENTS; p++) begin
      addr = pool_base[p] | 21'h40;
      other = pool_base[p] | 21'h49;
      push_access(p, 1, addr, random_data());
      for (int k = 0; k < 12; k++)
        push_access(p, 0, pool_base[p] | 21'(random_below(4)), '0);
      push_access(p, 0, addr, '0);
      push_access(p, 1, addr, random_data());
      push_access(p, 0, addr, '0);
      push_access(p, 1, addr, random_data());
      push_access(p, 1, addr, random_data());
      push_access(p, 0, addr, '0);
      push_access(p, 0, addr, '0);
      push_access(p, 1, other, random_data());
      push_access(p, 0, other, '0);
      push_access(p, 1, addr, random_data());
      push_access(p, 0, other, '0);
      push_access(p, 0, addr, '0);
    end
    drain(2000);
    all_traffic(50, 100, 100, 3);
    wait_cycles(400);
    drain(2000);
    sweep(3);

    note("both ports of each device on one shared pool of 8 addresses");
    for (int c = 0; c < CHANNELS; c++)
      pool_base[2 * c + 1] = pool_base[2 * c];
    all_traffic(50, 100, 100, 3);
    wait_cycles(400);
    drain(2000);
    note($sformatf("%0d addresses used by both ports settled from the devices", resolve_raced()));
    sweep(3);

    note("both ports write one address in the same cycle, then both read it");
    for (int c = 0; c < CHANNELS; c++) begin
      addr = pool_base[2 * c] | 21'h25;
      push_access(2 * c, 1, addr, random_data());
      push_access(2 * c + 1, 1, addr, random_data());
    end
    drain(1000);
    void'(resolve_raced());
    for (int c = 0; c < CHANNELS; c++) begin
      addr = pool_base[2 * c] | 21'h25;
      push_access(2 * c, 0, addr, '0);
      push_access(2 * c + 1, 0, addr, '0);
    end
    drain(1000);
  endtask

  // Pad a client's accesses of one type so that its next one of that type takes the given entry of its type
  // FIFO. The FIFO has taken every access of that type since the core reset.
  function automatic void align_fifo(int client, bit write, int entry, int pool_bits);
    int taken;
    int pad;
    taken = write ? accepted_writes[client] : accepted_reads[client];
    pad = (entry - taken % FIFO_DEPTH + FIFO_DEPTH) % FIFO_DEPTH;
    for (int k = 0; k < pad; k++)
      push_access(client, write, pool_base[client] | 21'(random_below(1 << pool_bits)), random_data());
  endfunction

  // Let both ports of each device stream one type each into one bank, and add one access of the other type on
  // each port at a chosen entry of its FIFO. The streamed writes go to distinct addresses and streamed reads
  // never wait on each other, so while the ports take turns on the bank both queues stay full of ready
  // entries. Each lone access must then wait for the age limit, and finish within the bound.
  task automatic lone_access(bit writes_on_a, int entry, logic [20:0] offset);
    localparam int SHARE_CYCLES = 100;
    int bound;
    int lone_worst;
    int lone_least;
    bit lone_write;
    logic [2:0] bank;
    real share;
    real least;
    request_t request;
    bound = STARVE_LIMIT + 150;
    note($sformatf("port %s of each device streams writes and port %s reads on one bank, with a lone access at FIFO entry %0d that must finish within %0d cycles",
                   writes_on_a ? "a" : "b", writes_on_a ? "b" : "a", entry, bound));
    for (int p = 0; p < CLIENTS; p++)
      align_fifo(p, (p % 2 == 1) == writes_on_a, entry, 6);

    for (int c = 0; c < CHANNELS; c++) begin
      bank = 3'(random_below(8));
      for (int p = 2 * c; p < 2 * c + 2; p++) begin
        lone_write = (p % 2 == 1) == writes_on_a;
        for (int k = 0; k < 400; k++)
          if (lone_write)
            push_access(p, 0, pool_base[p] | 21'({3'(random_below(8)), bank}), '0);
          else
            push_access(p, 1, pool_base[p] | 21'({k, bank}), random_data());
        if (lone_write)
          write_bound[p] = bound;
        else
          read_bound[p] = bound;
      end
    end

    // measure the share of each port once the padding has gone and both queues have filled
    wait_cycles(50);
    for (int p = 0; p < CLIENTS; p++)
      busy[p] = 0;
    measuring = 1;
    wait_cycles(SHARE_CYCLES);
    measuring = 0;
    least = 100.0;
    for (int p = 0; p < CLIENTS; p++) begin
      share = 100.0 * real'(busy[p]) / real'(SHARE_CYCLES);
      if (share < least)
        least = share;
      if (share < 40.0)
        report_error($sformatf("channel %0d port %s: %0.0f%% of the slots on a bank that both ports want",
                               p / 2, p % 2 ? "b" : "a", share));
    end
    note($sformatf("each port took at least %0.0f%% of the slots on the shared bank", least));

    for (int p = 0; p < CLIENTS; p++) begin
      timed_addr[p] = pool_base[p] | offset;
      timed_armed[p] = 1;
      timed_latency[p] = -1;
      request.write = (p % 2 == 1) == writes_on_a;
      request.addr = pool_base[p] | offset;
      request.data = random_data();
      directed[p].push_front(request);
    end
    wait_cycles(300);
    for (int p = 0; p < CLIENTS; p++)
      directed[p].delete();
    drain(3000);

    lone_worst = 0;
    lone_least = 1 << 30;
    for (int p = 0; p < CLIENTS; p++) begin
      if (timed_latency[p] < 0) begin
        report_error($sformatf("client %0d: lone access to %h never finished", p, timed_addr[p]));
        continue;
      end
      if (timed_latency[p] > lone_worst)
        lone_worst = timed_latency[p];
      if (timed_latency[p] < lone_least)
        lone_least = timed_latency[p];
      if (timed_latency[p] < STARVE_LIMIT)
        report_error($sformatf("client %0d: lone access to %h finished %0d cycles after it was taken, before the age limit of %0d",
                               p, timed_addr[p], timed_latency[p], STARVE_LIMIT));
    end
    note($sformatf("lone accesses finished %0d to %0d cycles after they were taken (age limit %0d, bound %0d)",
                   lone_least, lone_worst, STARVE_LIMIT, bound));
    for (int p = 0; p < CLIENTS; p++) begin
      timed_armed[p] = 0;
      read_bound[p] = 1500;
      write_bound[p] = 1500;
    end
  endtask

  // One read among a stream of writes, and one write among a stream of reads, on each port
  task automatic test_streams();
    lone_access(1, 25, 21'hFF8);
    lone_access(0, 0, 21'hFF9);
    for (int p = 0; p < CLIENTS; p++) begin
      push_access(p, 0, pool_base[p] | 21'hFF8, '0);
      push_access(p, 0, pool_base[p] | 21'hFF9, '0);
    end
    drain(1000);
    sweep(6);
  endtask

  // Follow each fence case at its subject's client port and PHY port
  always @(posedge ck_core) begin
    logic [20:0] intended;
    bit waiting;
    for (int p = 0; p < CLIENTS; p++) begin
      if (!fence_armed[p])
        continue;

      // record the accesses taken
      if (req_valid[p] && req_ready[p]) begin
        if (req_addr[p] == fence_addr[p]) begin
          if (fence_taken[p] < fence_count[p])
            fence_accepted[p][fence_taken[p]] = cycle;
          fence_taken[p]++;
        end else if (req_write[p] == fence_run_write[p] && fence_taken[p] < 2) begin
          fence_ahead_addr[p] = req_addr[p];
          fence_ahead_sent[p] = -1;
        end
        if (req_write[p] == fence_run_write[p])
          run_taken[p]++;
      end

      // record the commands issued
      if (phy_ld[p] && !(p % 2 == 0 && phy_cfg[p / 2])) begin
        intended = phy_ainv[p] ? ~phy_addr[p] : phy_addr[p];
        waiting = fence_taken[p] > 0 && fence_seen[p] < fence_count[p];
        if (waiting && fence_last_sent[p] >= 0 && cycle - fence_last_sent[p] > fence_gap[p])
          fence_gap[p] = int'(cycle - fence_last_sent[p]);
        fence_last_sent[p] = cycle;
        if (intended == fence_addr[p]) begin
          if (fence_seen[p] < fence_count[p]) begin
            fence_issued[p][fence_seen[p]] = cycle;
            fence_sent_write[p][fence_seen[p]] = phy_write[p];
          end
          fence_seen[p]++;
        end else if (intended == fence_ahead_addr[p] && phy_write[p] == fence_run_write[p]) begin
          fence_ahead_sent[p] = cycle;
        end
        if (phy_write[p] == fence_run_write[p])
          run_sent[p]++;
      end

      if (run_taken_at[p].size() == 0)
        fence_start[p] = cycle;
      run_taken_at[p].push_back(run_taken[p]);
      run_sent_at[p].push_back(run_sent[p]);
    end
  end

  // Accesses of the run taken at the client, or issued at the PHY, up to a cycle
  function automatic int run_count(int client, bit sent, longint at);
    longint index;
    index = at - fence_start[client];
    if (index < 0)
      return 0;
    if (index >= run_taken_at[client].size())
      index = run_taken_at[client].size() - 1;
    return sent ? run_sent_at[client][index] : run_taken_at[client][index];
  endfunction

  // Queue one fence case on a subject client. Every access of the run goes to its own address on one bank,
  // so no run entry depends on another or is fenced, and the one address of the case is used by nothing else.
  //   reuse: run X, other type Y, then 31 run accesses and a run access X' to X. Y records X's position in the
  //          run's FIFO, and X' is the 32nd run access after X, so it takes that position after X has left.
  //   acting: Y waits in its FIFO while the run goes on, then a run access X to Y's address is fenced on Y
  //          and reaches the head of the run's FIFO while Y still waits.
  function automatic void fence_case(int client, bit reuse, bit run_write, logic [2:0] bank);
    logic [20:0] addr;
    int filler;
    addr = pool_base[client] | 21'({9'h1FF, bank});
    fence_armed[client] = 1;
    fence_reuse[client] = reuse;
    fence_run_write[client] = run_write;
    fence_addr[client] = addr;
    fence_count[client] = reuse ? 3 : 2;
    fence_taken[client] = 0;
    fence_seen[client] = 0;
    fence_ahead_addr[client] = addr;
    fence_ahead_sent[client] = -1;
    fence_last_sent[client] = -1;
    fence_gap[client] = 0;
    run_taken[client] = 0;
    run_sent[client] = 0;
    run_taken_at[client].delete();
    run_sent_at[client].delete();
    for (int i = 0; i < 3; i++) begin
      fence_accepted[client][i] = -1;
      fence_issued[client][i] = -1;
    end

    filler = 0;
    repeat (64)
      push_access(client, run_write, pool_base[client] | 21'({9'(filler++), bank}), random_data());
    if (reuse) begin
      fence_write[client] = '{run_write, !run_write, run_write};
      push_access(client, run_write, addr, random_data());
      push_access(client, !run_write, addr, random_data());
      repeat (FIFO_DEPTH - 1)
        push_access(client, run_write, pool_base[client] | 21'({9'(filler++), bank}), random_data());
      push_access(client, run_write, addr, random_data());
    end else begin
      fence_write[client] = '{!run_write, run_write, run_write};
      push_access(client, !run_write, addr, random_data());
      repeat (4)
        push_access(client, run_write, pool_base[client] | 21'({9'(filler++), bank}), random_data());
      push_access(client, run_write, addr, random_data());
    end
    repeat (96)
      push_access(client, run_write, pool_base[client] | 21'({9'(filler++), bank}), random_data());
  endfunction

  // Judge one fence case from what its client and PHY ports showed
  function automatic void fence_verdict(int client);
    string where;
    string kind;
    string other;
    string order;
    string wanted;
    int lone;
    int least;
    int backlog;
    longint pushed_by;
    bit reached;
    where = $sformatf("channel %0d port %s", client / 2, client % 2 ? "b" : "a");
    kind = "read";
    other = "write";
    if (fence_run_write[client]) begin
      kind = "write";
      other = "read";
    end

    if (fence_taken[client] != fence_count[client] || fence_seen[client] != fence_count[client]) begin
      report_error($sformatf("%s: %0d of %0d accesses to %h taken and %0d issued, so the fence case never finished",
                             where, fence_taken[client], fence_count[client], fence_addr[client], fence_seen[client]));
      return;
    end

    // order of the accesses to the address, requested and issued
    order = "";
    wanted = "";
    for (int i = 0; i < fence_count[client]; i++) begin
      order = {order, fence_sent_write[client][i] ? "W" : "R"};
      wanted = {wanted, fence_write[client][i] ? "W" : "R"};
    end
    if (order != wanted)
      report_error($sformatf("%s: accesses to %h issued as %s, requested as %s", where, fence_addr[client], order,
                             wanted));

    // Run entries are always ready, so the port picks in each cycle in which it has priority apart from a turn.
    // A longer pause while a fenced access waits means the fence stopped the port.
    if (fence_gap[client] > WINDOW)
      report_error($sformatf("%s: no command for %0d cycles while an access to %h waited", where, fence_gap[client],
                             fence_addr[client]));

    // The access of the other type stays in its FIFO while the run's FIFO holds a movable head, the port keeps
    // the run's direction and the age limit has not turned it. A run FIFO that holds at least two entries is
    // shown by the run's accesses taken 6 cycles earlier, less those issued 4 cycles later, less a full queue.
    lone = fence_reuse[client] ? 1 : 0;
    pushed_by = fence_accepted[client][fence_count[client] - 1] + 6;
    least = 1 << 30;
    for (longint t = fence_accepted[client][lone] + 1; t <= pushed_by; t++) begin
      backlog = run_count(client, 0, t - 6) - run_count(client, 1, t + 4) - QUEUE_DEPTH;
      if (backlog < least)
        least = backlog;
    end
    reached = least >= 2;
    if (fence_reuse[client]) begin
      reached &= pushed_by < fence_accepted[client][1] + STARVE_LIMIT;
      reached &= run_count(client, 0, fence_accepted[client][2]) - run_count(client, 0, fence_accepted[client][0])
                 == FIFO_DEPTH;
    end else begin
      reached &= fence_ahead_sent[client] >= 0 && fence_ahead_sent[client] < fence_accepted[client][0] + STARVE_LIMIT;
    end
    if (!reached)
      report_error($sformatf("%s: the fence case was not reached (run FIFO held at least %0d, %s)", where, least,
                             fence_reuse[client]
                               ? $sformatf("position reused %0d cycles after the fenced access was taken",
                                           pushed_by - fence_accepted[client][1])
                               : $sformatf("run entry ahead of the fenced access issued %0d cycles after the other type was taken",
                                           fence_ahead_sent[client] - fence_accepted[client][0])));

    if (fence_reuse[client])
      note($sformatf("%s: %s run, %s to %h fenced on the %s at its FIFO position, which left and was taken again %0d cycles later by a %s to the same address; issued %s at %0d, %0d, %0d; run FIFO held at least %0d; longest pause %0d",
                     where, kind, other, fence_addr[client], kind, pushed_by - 6 - fence_accepted[client][1], kind,
                     order, fence_issued[client][0] - fence_start[client], fence_issued[client][1] - fence_start[client],
                     fence_issued[client][2] - fence_start[client], least, fence_gap[client]));
    else
      note($sformatf("%s: %s run, %s to %h fenced on the waiting %s and at its FIFO head %0d cycles after that %s was taken; issued %s at %0d, %0d; run FIFO held at least %0d; longest pause %0d",
                     where, kind, kind, fence_addr[client], other, fence_ahead_sent[client] - fence_accepted[client][0],
                     other, order, fence_issued[client][0] - fence_start[client],
                     fence_issued[client][1] - fence_start[client], least, fence_gap[client]));
  endfunction

  // One subject port on each device runs a long run of one type on one bank while the other port streams the
  // other type on that bank, so the subject gets about half the slots and its run builds up in its FIFO. Each
  // subject has one same-address case of both types in its run.
  task automatic test_fence();
    localparam int FENCE_BOUND = 1200;
    int subject;
    int partner;
    int scenario;
    bit run_write;
    bit done;
    logic [2:0] bank;
    longint start;
    note("fence cases: one port of each device runs one type on one bank against the other port");
    note("channels 0 and 4: read fenced in a write run and its position reused; 1 and 5: write fenced in a read run and its position reused");
    note("channels 2 and 6: read fenced in a read run on a waiting write; 3 and 7: write fenced in a write run on a waiting read");
    for (int c = 0; c < CHANNELS; c++) begin
      subject = 2 * c + (c < 4 ? 0 : 1);
      partner = subject ^ 1;
      scenario = c % 4;
      run_write = scenario == 0 || scenario == 3;
      bank = 3'(random_below(8));
      for (int k = 0; k < 320; k++)
        push_access(partner, !run_write, pool_base[partner] | 21'({9'(k), bank}), random_data());
      fence_case(subject, scenario < 2, run_write, bank);
    end

    // Wait for every case, bounded so that a fence that never clears fails here
    start = cycle;
    do begin
      wait_cycles(10);
      done = 1;
      for (int p = 0; p < CLIENTS; p++)
        if (fence_armed[p] && fence_seen[p] < fence_count[p])
          done = 0;
    end while (!done && cycle - start < FENCE_BOUND);
    for (int p = 0; p < CLIENTS; p++)
      if (fence_armed[p] && fence_seen[p] < fence_count[p])
        report_error($sformatf("channel %0d port %s: %0d of %0d accesses to %h issued %0d cycles into the fence case, so a fence never cleared",
                               p / 2, p % 2 ? "b" : "a", fence_seen[p], fence_count[p], fence_addr[p], cycle - start));
    note($sformatf("fence cases issued after %0d cycles", cycle - start));
    drain(3000);
    for (int p = 0; p < CLIENTS; p++) begin
      if (fence_armed[p]) begin
        fence_verdict(p);
        fence_armed[p] = 0;
        push_access(p, 0, fence_addr[p], '0);
      end
    end
    drain(1000);
  endtask

  // Staging pool emptied by a replay. A port holds a staging slot for each write in its replay window, pick
  // queue and type FIFO, and these take all 64 slots when the window holds WINDOW writes and the FIFO and queue
  // are full. The monitor sees this at the ports: the run of write commands before the channel stops, and the
  // most writes that wait behind the stop. It counts waiting writes only from 5 cycles into the stop to the
  // first new command after the reissue, because a write leaves the waiting list when its data reaches the device.
  localparam int STAGING_SLOTS  = 1 << SLOT_BITS;
  localparam int STAGING_STREAM = 128;

  int staging_phase [CLIENTS];
  int staging_run   [CLIENTS];
  int staging_since [CLIENTS];
  int staging_held  [CLIENTS];
  int staging_peak  [CLIENTS];

  function automatic logic [20:0] staging_addr(int client, int k);
    return pool_base[client] | 21'((k / 4) * 8 + (client % 2) * 4 + k % 4);
  endfunction

  // Follow each port through its stream, the stop and the reissue
  always @(posedge ck_core) begin
    bit command;
    for (int p = 0; p < CLIENTS; p++) begin
      if (staging_phase[p] == 0)
        continue;
      command = phy_ld[p] && !(p % 2 == 0 && phy_cfg[p / 2]);
      staging_since[p]++;
      if ((staging_phase[p] == 3 && staging_since[p] > 5 || staging_phase[p] == 4)
          && outstanding[p].size() > staging_peak[p])
        staging_peak[p] = outstanding[p].size();
      case (staging_phase[p])
        1, 2: begin
          if (staging_phase[p] == 2 && !command) begin
            staging_held[p] = staging_run[p] < WINDOW ? staging_run[p] : WINDOW;
            staging_phase[p] = 3;
            staging_since[p] = 0;
          end
          staging_run[p] = (command && phy_write[p]) ? staging_run[p] + 1 : 0;
        end
        3: if (command) begin
             staging_phase[p] = 4;
             staging_since[p] = 0;
           end
        4: if (staging_since[p] >= WINDOW + 5)
             staging_phase[p] = 5;
        default: ;
      endcase
    end
  end

  // Stream writes on both ports of every device, port a on banks 0 to 3 and port b on banks 4 to 7 so that
  // neither waits for the other, and stop each channel with a parity error once the streams run back to back.
  // After the replay the port runs with its pool empty until the streams end, and every address is read back.
  task automatic test_staging();
    longint start;
    bit done;
    int least;
    note($sformatf("writes stream back to back on every port until a parity error stops the channel and all %0d staging slots are held",
                   STAGING_SLOTS));
    for (int p = 0; p < CLIENTS; p++) begin
      for (int k = 0; k < STAGING_STREAM; k++)
        push_access(p, 1, staging_addr(p, k), random_data());
      staging_run[p] = 0;
      staging_held[p] = 0;
      staging_peak[p] = 0;
      staging_phase[p] = 1;
    end

    // Arm the errors once every port has filled its window with writes
    wait_cycles(WINDOW + 20);
    for (int p = 0; p < CLIENTS; p++)
      staging_phase[p] = 2;
    for (int c = 0; c < CHANNELS; c++)
      flip_next[c][c % 2] = 1;

    start = cycle;
    do begin
      @(posedge ck_core);
      done = 1;
      for (int p = 0; p < CLIENTS; p++)
        done &= staging_phase[p] == 5;
    end while (!done && cycle - start < 400);
    drain(2000);

    least = STAGING_SLOTS;
    for (int p = 0; p < CLIENTS; p++) begin
      if (staging_phase[p] != 5)
        report_error($sformatf("channel %0d port %s: no stop and reissue seen in the write stream", p / 2,
                               p % 2 ? "b" : "a"));
      else if (staging_held[p] + staging_peak[p] < STAGING_SLOTS)
        report_error($sformatf("channel %0d port %s: %0d writes in the window and %0d waiting, so the staging pool was not emptied",
                               p / 2, p % 2 ? "b" : "a", staging_held[p], staging_peak[p]));
      if (staging_held[p] + staging_peak[p] < least)
        least = staging_held[p] + staging_peak[p];
      staging_phase[p] = 0;
    end
    note($sformatf("every port held at least %0d writes through the stop", least));

    note($sformatf("reading back the %0d streamed addresses of every client", STAGING_STREAM));
    for (int p = 0; p < CLIENTS; p++)
      for (int k = 0; k < STAGING_STREAM; k++)
        push_access(p, 0, staging_addr(p, k), '0);
    drain(2000);
  endtask

  // Parity errors: single ones, a second during the replay, and a read then write of one address
  task automatic test_parity();
    logic [20:0] watched;
    logic [20:0] watched_b;
    longint start;
    logic [31:0] count;
    int replays_low;
    int replays_high;
    note($sformatf("parity errors with read data returned %0d cycles after the command", return_latency[0]));
    pe_delay[0] = 8;
    watched = pool_base[0] | 21'h400;
    push_access(0, 1, watched, random_data());
    all_traffic(50, 70, 100, 5);
    wait_cycles(200);

    note("single parity errors, port a of channel 0 and one port of every other channel");
    flip_next[0][0] = 1;
    for (int c = 1; c < CHANNELS; c++)
      flip_next[c][c % 2] = 1;
    wait_cycles(300);

    note("single parity error on port b of channel 0 and the other port of every other channel");
    flip_next[0][1] = 1;
    for (int c = 1; c < CHANNELS; c++)
      flip_next[c][1 - c % 2] = 1;
    wait_cycles(300);

    note("a parity error, and a second one on a reissued command of the replay");
    flip_next[0][0] = 1;
    flip_after_clear[0][1] = 3;
    wait_cycles(400);

    note("read then write of one address on port a, with a parity error on port b just after the read");
    trigger[0] = '{1, 0, watched, '1, 0, 1};
    push_access(0, 0, watched, '0);
    push_access(0, 1, watched, random_data());
    push_access(0, 0, watched, '0);
    wait_cycles(400);
    if (trigger[0].active)
      report_error("the watched read never reached the device");

    // Eight writes wait in the pick queue of port b through a replay, each for a read of its address. The
    // second error comes just after the first of them issues. A write that had not waited until its read
    // left the window would have the second replay repeat that read after it.
    note("eight reads and then writes of the same addresses on port b, with a parity error after the first read and after the first write");
    traffic[1].enable = 0;
    set_traffic(0, 100, 100, 100, 5);
    start = cycle;
    while ((outstanding[1].size() != 0 || expected[1].size() != 0 || req_valid[1]) && cycle - start < 300)
      @(posedge ck_core);
    pe_delay[0] = 1;
    watched_b = pool_base[1] | 21'h400;
    trigger[0] = '{1, 1, watched_b, '1, 0, 0};
    for (int k = 0; k < 8; k++)
      push_access(1, 0, watched_b | 21'(k), '0);
    for (int k = 0; k < 8; k++)
      push_access(1, 1, watched_b | 21'(k), random_data());
    start = cycle;
    while (trigger[0].active && cycle - start < 200)
      @(posedge ck_core);
    if (trigger[0].active)
      report_error("the first watched read never reached the device");
    trigger[0] = '{1, 1, watched_b, ~21'h7, 1, 0};
    start = cycle;
    while (trigger[0].active && cycle - start < 300)
      @(posedge ck_core);
    if (trigger[0].active)
      report_error("no watched write reached the device");
    pe_delay[0] = 8;
    set_traffic(0, 50, 70, 100, 5);
    set_traffic(1, 50, 70, 100, 5);
    for (int k = 0; k < 8; k++)
      push_access(1, 0, watched_b | 21'(k), '0);
    drain(3000);
    push_access(0, 0, watched, '0);
    sweep(5);

    // Accept the second error of the replay as a replay of its own or as part of the first
    for (int c = 0; c < CHANNELS; c++) begin
      register_read(channel_register(c, REG_PARITY), count);
      replays_high = parity_events[c];
      replays_low = (c == 0) ? parity_events[c] - 1 : parity_events[c];
      note($sformatf("channel %0d: %0d parity errors injected, %0d replays logged, %0d clears",
                     c, parity_events[c], count, clears[c]));
      if (int'(count) < replays_low || int'(count) > replays_high)
        report_error($sformatf("channel %0d: PARITY reads %0d, expected %0d to %0d", c, count, replays_low, replays_high));
      if (clears[c] < int'(count))
        report_error($sformatf("channel %0d: %0d replays but only %0d clears", c, count, clears[c]));
      register_expect(channel_register(c, REG_STATUS), 32'h0, 32'h3, "STATUS");
    end
    register_expect(REG_FATAL, 32'h0, 32'hFF, "FATAL");
  endtask

  // Persistent address parity errors on odd channels and PE# stuck low on even ones make every channel fatal
  task automatic test_fatal();
    logic [CHANNELS-1:0] persistent;
    logic [31:0] value;
    longint start;
    int taken [CLIENTS];
    int clears_before [CHANNELS];
    string stuck;
    string flipped;
    persistent = {(CHANNELS / 2){2'b10}};
    stuck = "";
    flipped = "";
    for (int c = 0; c < CHANNELS; c++)
      if (persistent[c])
        flipped = {flipped, $sformatf(" %0d", c)};
      else
        stuck = {stuck, $sformatf(" %0d", c)};
    note($sformatf("persistent address parity errors on channels%s, PE# stuck low on channels%s", flipped, stuck));
    all_traffic(50, 60, 100, 5);
    for (int p = 0; p < CLIENTS; p++)
      read_bound[p] = 4000;
    wait_cycles(200);
    for (int c = 0; c < CHANNELS; c++) begin
      open_for_fatal(c);
      if (persistent[c])
        flip_always[c][(c / 2) % 2] = 1;
      else
        pe_stuck[c] = 1;
    end

    start = cycle;
    value = '0;
    while ((value & 32'hFF) != 32'hFF && cycle - start < 4000) begin
      wait_cycles(50);
      register_read(REG_FATAL, value);
    end
    if ((value & 32'hFF) != 32'hFF)
      report_error($sformatf("FATAL reads %h %0d cycles after the faults, expected FF", value, cycle - start));
    else
      note($sformatf("every channel fatal after %0d cycles", cycle - start));
    for (int c = 0; c < CHANNELS; c++) begin
      fatal_seen[c] = 1;
      fatal_required[c] = 1;
    end

    note("fatal channels keep answering: reads fail, writes are dropped, credits return");
    for (int p = 0; p < CLIENTS; p++) begin
      taken[p] = accepted_reads[p] + accepted_writes[p];
      read_bound[p] = 600;
    end
    wait_cycles(400);
    for (int p = 0; p < CLIENTS; p++)
      if (accepted_reads[p] + accepted_writes[p] - taken[p] < 50)
        report_error($sformatf("client %0d took only %0d requests in 400 cycles on a fatal channel",
                               p, accepted_reads[p] + accepted_writes[p] - taken[p]));
    for (int c = 0; c < CHANNELS; c++) begin
      register_expect(channel_register(c, REG_STATUS), 32'h1, 32'h1, $sformatf("STATUS of channel %0d", c));
      register_read(channel_register(c, REG_PARITY), value);
      if (persistent[c]) begin
        register_expect(channel_register(c, REG_CLEAR_FAIL), 32'h0, 32'hFF, $sformatf("CLEAR_FAIL of channel %0d", c));
        note($sformatf("channel %0d logged %0d replays", c, value));
        if (value < FATAL_REPLAYS)
          report_error($sformatf("channel %0d: PARITY reads %0d, below %0d replays", c, value, FATAL_REPLAYS));
      end else begin
        register_expect(channel_register(c, REG_CLEAR_FAIL), FATAL_CLEARS, 32'hFF,
                        $sformatf("CLEAR_FAIL of channel %0d", c));
        note($sformatf("channel %0d sent %0d clears", c, clears[c]));
        if (value == 0)
          report_error($sformatf("channel %0d: PARITY reads 0 although PE# fell", c));
      end
    end
    drain(3000);

    note("core reset ends the fatal state");
    for (int c = 0; c < CHANNELS; c++) begin
      flip_always[c][0] = 0;
      flip_always[c][1] = 0;
      pe_stuck[c] = 0;
      clears_before[c] = clears[c];
    end
    core_reset_pulse(12);
    wait_ready(60);

    // Wait for the channels with persistent errors to clear the flag that their devices still hold
    wait_cycles(200);
    for (int c = 0; c < CHANNELS; c++)
      if (persistent[c] && clears[c] == clears_before[c])
        report_error($sformatf("channel %0d left the device's parity flag set after the core reset", c));
    register_expect(REG_FATAL, 32'h0, 32'hFF, "FATAL after the core reset");
    for (int c = 0; c < CHANNELS; c++) begin
      register_expect(channel_register(c, REG_STATUS), 32'h0, 32'h3, $sformatf("STATUS of channel %0d", c));
      register_expect(channel_register(c, REG_CLEAR_FAIL), 32'h0, 32'hFF,
                      $sformatf("CLEAR_FAIL of channel %0d after the core reset", c));
    end
    all_traffic(50, 80, 100, 5);
    wait_cycles(300);
    drain(2000);
    sweep(5);
  endtask

  // Stored single and double errors, and each DINV line flipped on return
  task automatic test_ecc();
    logic [20:0] addr;
    logic [71:0] flip;
    logic [31:0] value;
    int key;
    int first;
    int second;
    logic [20:0] last_single;
    logic [31:0] corrected [CHANNELS];
    note("writing every pool address once");
    for (int p = 0; p < CLIENTS; p++)
      for (int a = 0; a < 32; a++)
        push_access(p, 1, pool_base[p] | 21'(a), random_data());
    drain(2000);

    note("flipping stored bits and DINV lines");
    for (int p = 0; p < CLIENTS; p++) begin
      int singles;
      int checks;
      int doubles;
      singles = p < 2 ? 4 : 1;
      checks = p < 2 ? 2 : 1;
      doubles = p < 2 ? 3 : 1;
      for (int a = 0; a < 16; a++) begin
        addr = pool_base[p] | 21'(a);
        key = key_of(p / 2, addr);
        flip = '0;
        if (a < singles) begin
          flip[random_below(64)] = 1'b1;
        end else if (a < singles + checks) begin
          flip[64 + random_below(8)] = 1'b1;
        end else if (a < singles + checks + doubles) begin
          first = random_below(72);
          second = (first + 1 + random_below(71)) % 72;
          flip[first] = 1'b1;
          flip[second] = 1'b1;
        end else if (a < singles + checks + doubles + 4) begin
          if (p < 2 || a == singles + checks + doubles)
            dinv_flip[key] = 4'(1 << (a - singles - checks - doubles));
        end
        if (flip != '0) begin
          device_memory[key] = device_word(key) ^ flip;
          reference[key] = reference_word(key) ^ flip;
        end
      end
    end
    for (int c = 0; c < CHANNELS; c++)
      for (int s = 0; s < 4; s++)
        status_count[c][s] = 0;
    sweep(5);

    note("one last uncorrectable read on port b of channel 0 and a corrected one on port a of channel 2");
    last_single = pool_base[4] | 21'h0;
    push_access(1, 0, pool_base[1] | 21'(4 + 2 + 2), '0);
    push_access(4, 0, last_single, '0);
    drain(500);
    for (int c = 0; c < CHANNELS; c++) begin
      register_read(channel_register(c, REG_CORRECTED), corrected[c]);
      note($sformatf("channel %0d: %0d corrected and %0d uncorrectable reads checked", c,
                     status_count[c][CORRECTED], status_count[c][UNCORRECTABLE]));
      if (corrected[c] != status_count[c][CORRECTED])
        report_error($sformatf("channel %0d: CORRECTED reads %0d, expected %0d", c, corrected[c],
                               status_count[c][CORRECTED]));
      register_expect(channel_register(c, REG_UNCORRECTABLE), status_count[c][UNCORRECTABLE], 32'hFFFF,
                      "UNCORRECTABLE");
      register_expect(channel_register(c, REG_PARITY), 32'h0, 32'hFFFF, "PARITY");
    end
    register_expect(channel_register(0, REG_LAST_ECC), {1'b1, 5'b0, 1'b1, 1'b1, 3'b0, pool_base[1] | 21'(8)},
                    32'h83FF_FFFF, "LAST_ECC of channel 0");
    register_expect(channel_register(2, REG_LAST_ECC), {1'b1, 5'b0, 1'b0, 1'b0, 3'b0, last_single},
                    32'h83FF_FFFF, "LAST_ECC of channel 2");

    note("clearing the logs of channel 0");
    register_write(channel_register(0, REG_CLEAR), 32'h1);
    wait_cycles(4);
    register_expect(channel_register(0, REG_CORRECTED), 32'h0, 32'hFFFF_FFFF, "CORRECTED after CLEAR");
    register_expect(channel_register(0, REG_UNCORRECTABLE), 32'h0, 32'hFFFF_FFFF, "UNCORRECTABLE after CLEAR");
    register_expect(channel_register(0, REG_LAST_ECC), 32'h0, 32'h8000_0000, "LAST_ECC after CLEAR");
    register_expect(channel_register(2, REG_CORRECTED), corrected[2], 32'hFFFF, "CORRECTED of channel 2");

    note("rewriting the damaged words");
    dinv_flip.delete();
    for (int p = 0; p < CLIENTS; p++)
      for (int a = 0; a < 16; a++)
        push_access(p, 1, pool_base[p] | 21'(a), random_data());
    drain(1000);
    for (int c = 0; c < CHANNELS; c++)
      for (int s = 0; s < 4; s++)
        status_count[c][s] = 0;
    sweep(5);
    for (int c = 0; c < CHANNELS; c++)
      if (status_count[c][OK] == 0 || status_count[c][CORRECTED] + status_count[c][UNCORRECTABLE] != 0)
        report_error($sformatf("channel %0d: rewritten words read back with errors", c));
  endtask

  // core_rst_n alone in mid-traffic, short and long, with requests waiting for the first cycle after it
  task automatic test_core_reset();
    logic [31:0] scratch;
    logic [31:0] id;
    logic [1:0] resp;
    bit aborted;
    int total;
    scratch = random32();
    register_write(REG_SCRATCH, scratch);
    register_expect(REG_SCRATCH, scratch, '1, "SCRATCH");
    all_traffic(40, 100, 100, 5);
    wait_cycles(300);

    // A short pulse leaves reads in flight that return while the core is still held in reset
    core_reset_pulse(3);
    wait_cycles(300);
    note("a long pulse, with an AXI read waiting through it");
    fork
      core_reset_pulse(16);
      begin
        wait (core_in_reset);
        watch_first = 1;
        for (int p = 0; p < CLIENTS; p++)
          first_taken[p] = 0;
      end
      begin
        wait_cycles(RESET_REACH + 2);
        u_axi.read(REG_ID, 0, id, resp, aborted);
        if (aborted || resp != 2'b00 || id != ID_VALUE)
          report_error($sformatf("AXI read of ID across the core reset gave %h (resp %0d)", id, resp));
      end
    join
    for (int p = 0; p < CLIENTS; p++) begin
      if (first_taken[p] == 0)
        report_error($sformatf("client %0d never became ready after the core reset", p));
      else if (p == 0)
        note($sformatf("client ports ready %0d cycles after core_rst_n rose, and the waiting requests were taken then",
                       first_taken[p] - core_release_cycle));
    end
    total = 0;
    for (int c = 0; c < CHANNELS; c++)
      total += poisoned[c];
    note($sformatf("%0d writes cut off by the resets reached their devices poisoned", total));
    if (total == 0)
      report_error("no write was cut off by a core reset");
    wait_cycles(300);
    drain(3000);
    sweep(5);
    register_expect(REG_SCRATCH, 32'h0, '1, "SCRATCH after the core reset");
  endtask

  // Record, per client, that a request waiting through the reset is taken in the first ready cycle
  always @(posedge ck_core) begin
    if (watch_first)
      for (int p = 0; p < CLIENTS; p++)
        if (first_taken[p] == 0 && req_ready[p]) begin
          first_taken[p] = cycle;
          if (!req_valid[p])
            report_error($sformatf("client %0d: no request waiting when the port became ready", p));
        end
  end

  // Falls of core_rst_n between two ck_core edges. E0 is the last edge before the fall and E1, E2 and so on
  // follow it, so with the fall anywhere between E0 and E1 the client ports must be closed from E3 on.
  int  stopped_edge;
  int  ready_after_fall_count;
  int  ready_after_fall_edge;

  typedef struct {
    int    edge_index;
    real   since;
    string names;
    string taken;
  } ready_sample_t;

  ready_sample_t early_readies [$];

  // Sample the master's valids between aclk edges. The master drives them from tasks, and the simulator
  // can show a task's update at an edge to other processes that run at that same edge.
  logic [2:0] axi_offered;

  always @(negedge aclk)
    axi_offered = {s_axi_awvalid, s_axi_wvalid, s_axi_arvalid};

  // Check every client port at each ck_core edge from two periods after the fall to the end of the reset
  task automatic watch_client_ports(real fall_at, int last_edge);
    real since;
    for (int edge_index = 1; edge_index <= last_edge; edge_index++) begin
      @(posedge ck_core);
      since = $realtime - fall_at;
      if (since > 2.0 * period_ns)
        for (int p = 0; p < CLIENTS; p++)
          if (req_ready[p] !== 1'b0 || rsp_valid[p] !== 1'b0)
            report_error($sformatf("client %0d: ready %0d response valid %0d at E%0d, %0.2f ns after core_rst_n fell",
                                   p, req_ready[p], rsp_valid[p], edge_index, since));
    end
  endtask

  function automatic string axi_readies_high();
    string names;
    names = "";
    if (s_axi_awready !== 1'b0)
      names = {names, " awready"};
    if (s_axi_wready !== 1'b0)
      names = {names, " wready"};
    if (s_axi_arready !== 1'b0)
      names = {names, " arready"};
    return names;
  endfunction

  function automatic string axi_taken();
    if ((axi_offered & {s_axi_awready, s_axi_wready, s_axi_arready}) == 3'b000)
      return "nothing";
    return $sformatf("write address %0d, write data %0d, read address %0d", axi_offered[2] && s_axi_awready,
                     axi_offered[1] && s_axi_wready, axi_offered[0] && s_axi_arready);
  endfunction

  // Find the first ck_core edge at which every PHY port is stopped and poisoned
  task automatic watch_phy_ports(real fall_at, int last_edge);
    bit all;
    stopped_edge = 0;
    for (int edge_index = 1; edge_index <= last_edge && stopped_edge == 0; edge_index++) begin
      @(posedge ck_core);
      all = 1;
      for (int p = 0; p < CLIENTS; p++)
        all &= phy_ld[p] === 1'b0 && phy_cfg[p / 2] === 1'b0 && phy_wdata[p] === POISON_DRIVEN
               && phy_wdinv[p] === POISON_DRIVEN_DINV;
      if (all)
        stopped_edge = edge_index;
    end
    if (stopped_edge == 0)
      report_error($sformatf("PHY ports not all stopped and poisoned by E%0d, the end of the core reset", last_edge));
    else if (stopped_edge > 7)
      report_error($sformatf("PHY ports all stopped and poisoned first at E%0d, %0.2f ns after core_rst_n fell, later than E7",
                             stopped_edge, $realtime - fall_at));
  endtask

  // Check the AXI4-Lite readies at each aclk edge up to the end of the reset. A ready high at E5 or later
  // fails at once. One high at E4 or earlier is kept until the PHY ports have shown where the reset starts.
  // After the reset each ready must take, in its first high cycle, the transfer that waited for it.
  task automatic watch_axi_readies(real e0_at, real fall_at, int last_edge);
    real since;
    int edge_index;
    int address_edge;
    int data_edge;
    int read_edge;
    address_edge = 0;
    data_edge = 0;
    read_edge = 0;
    early_readies.delete();
    do begin
      @(posedge aclk);
      since = $realtime - fall_at;
      edge_index = int'(($realtime - e0_at) / period_ns);

      // inside the reset
      if (edge_index <= last_edge) begin
        if (axi_readies_high() == "")
          continue;
        if (edge_index >= 5)
          report_error($sformatf("AXI:%s high at E%0d, %0.2f ns after core_rst_n fell, taking %s", axi_readies_high(),
                                 edge_index, since, axi_taken()));
        else
          early_readies.push_back('{edge_index, since, axi_readies_high(), axi_taken()});
        continue;
      end

      // first high cycle of each ready after the reset
      if (address_edge == 0 && s_axi_awready) begin
        address_edge = edge_index;
        if (!axi_offered[2])
          report_error("AXI: no write address waiting when awready rose after the core reset");
      end
      if (data_edge == 0 && s_axi_wready) begin
        data_edge = edge_index;
        if (!axi_offered[1])
          report_error("AXI: no write data waiting when wready rose after the core reset");
      end
      if (read_edge == 0 && s_axi_arready) begin
        read_edge = edge_index;
        if (!axi_offered[0])
          report_error("AXI: no read address waiting when arready rose after the core reset");
      end
    end while ((address_edge == 0 || data_edge == 0 || read_edge == 0) && edge_index < last_edge + 80);
    if (address_edge == 0 || data_edge == 0 || read_edge == 0)
      report_error($sformatf("AXI: readies not all high by E%0d, 80 cycles after the core reset", edge_index));
    else if (address_edge == data_edge && data_edge == read_edge)
      note($sformatf("AXI readies high again at E%0d, taking the write and read that waited", address_edge));
    else
      note($sformatf("AXI awready, wready and arready high again at E%0d, E%0d and E%0d, each taking what waited",
                     address_edge, data_edge, read_edge));
  endtask

  // Judge the readies seen up to E4. The PHY ports stop two cycles after the logic behind the AXI4-Lite port
  // enters reset, so a ready high at stopped_edge - 2 or later hands its transfer to logic in reset.
  function automatic void check_early_readies();
    if (stopped_edge == 0)
      return;
    note($sformatf("PHY ports stopped and poisoned from E%0d, so the logic behind AXI4-Lite is in reset from E%0d",
                   stopped_edge, stopped_edge - 2));
    foreach (early_readies[i]) begin
      if (early_readies[i].edge_index >= stopped_edge - 2) begin
        report_error($sformatf("AXI:%s high at E%0d, %0.2f ns after core_rst_n fell, taking %s, with the logic behind it in reset from E%0d",
                               early_readies[i].names, early_readies[i].edge_index, early_readies[i].since,
                               early_readies[i].taken, stopped_edge - 2));
      end else if (early_readies[i].edge_index >= 3) begin
        ready_after_fall_count++;
        if (early_readies[i].edge_index > ready_after_fall_edge)
          ready_after_fall_edge = early_readies[i].edge_index;
        note($sformatf("AXI:%s still high at E%0d, %0.2f ns after core_rst_n fell, taking %s", early_readies[i].names,
                       early_readies[i].edge_index, early_readies[i].since, early_readies[i].taken));
      end
    end
  endfunction

  // Offer a write of SCRATCH and a read of ID in the same aclk cycle. Across a core reset the read may
  // return 0.
  task automatic axi_pair(input logic [31:0] value, input bit across_reset);
    logic [31:0] id;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    bit write_aborted;
    bit read_aborted;
    fork
      u_axi.write(REG_SCRATCH, value, 0, write_resp, write_aborted);
      u_axi.read(REG_ID, 0, id, read_resp, read_aborted);
    join
    if (write_aborted || write_resp != 2'b00)
      report_error($sformatf("AXI write of SCRATCH ended early or answered %0d", write_resp));
    if (read_aborted || read_resp != 2'b00)
      report_error($sformatf("AXI read of ID ended early or answered %0d", read_resp));
    else if (id != ID_VALUE && !(across_reset && id == 32'h0))
      report_error($sformatf("AXI read of ID gave %h", id));
  endtask

  // Pull core_rst_n low fall_fraction of a period after E0 and release it rise_fraction of a period after
  // E<low_edges>. The AXI4-Lite write and read are offered at the last aclk edge before the fall. With
  // busy_axi an earlier pair finishes at the first aclk edge after the fall, so the readies reopen just as
  // the reset closes them.
  task automatic reset_fall_pulse(real fall_fraction, bit aclk_at_first, int low_edges, real rise_fraction,
                                  bit busy_axi);
    real e0_at;
    real fall_at;
    int last_edge;
    int held;
    longint start;
    longint latest;
    bit all;
    logic [20:0] address;
    logic [31:0] value;
    string axi_state;

    // Hold the responses of every fourth client
    for (int p = 1; p < CLIENTS; p += 4)
      traffic[p].ready_pct = 0;
    wait_cycles(60);

    last_edge = low_edges + 1 + RESET_STRETCH;
    value = random32();
    @(posedge aclk);
    fork
      if (busy_axi)
        axi_pair(random32(), 1);
      begin
        repeat (3) @(posedge aclk);
        fork
          // AXI4-Lite: a pair at the fall, one waiting through the reset, then a read-back
          begin
            axi_pair(random32(), 1);
            axi_pair(value, 0);
            register_expect(REG_SCRATCH, value, '1, "SCRATCH written in the first cycle after the core reset");
          end

          // core_rst_n and the checks that follow it
          begin
            if (aclk_at_first)
              @(posedge ck_core);
            e0_at = $realtime;
            fall_at = e0_at + fall_fraction * period_ns;
            fork
              begin
                #(fall_fraction * period_ns);
                core_rst_n = 1'b0;
              end

              // The checks start from the fall, not from the delay before it. A process that resumes from a
              // delay on a ck_core edge and then waits on ck_core makes the simulator miss that edge elsewhere.
              begin
                wait (!core_rst_n);
                core_reset_grace = 1;
                held = 0;
                for (int p = 0; p < CLIENTS; p++) begin
                  if (!req_valid[p])
                    report_error($sformatf("client %0d offers no request as core_rst_n falls", p));
                  if (rsp_valid[p] && !rsp_ready[p])
                    held++;
                end
                if (held == 0)
                  report_error("no client holds a response as core_rst_n falls");
                if (!(s_axi_awvalid && s_axi_wvalid && s_axi_arvalid))
                  report_error("AXI: write address, write data and read address not all offered as core_rst_n falls");
                axi_state = "offered";
                if (busy_axi)
                  axi_state = "offered behind a finishing pair";
                note($sformatf("core_rst_n falls %0.2f ns after E0 with E%0d on aclk, rises %0.2f ns after E%0d; %0d requests, %0d held responses, AXI write and read %s",
                               fall_fraction * period_ns, aclk_at_first ? 1 : 2, rise_fraction * period_ns, low_edges,
                               CLIENTS, held, axi_state));

                fork
                  watch_client_ports(fall_at, last_edge);
                  watch_phy_ports(fall_at, last_edge);
                  watch_axi_readies(e0_at, fall_at, last_edge);
                  begin
                    repeat (low_edges) @(posedge ck_core);
                    #(rise_fraction * period_ns);
                    core_rst_n = 1'b1;
                    core_release_cycle = cycle;
                  end

                  // Drop what the reset discards and queue a write and read-back behind each waiting request
                  begin
                    wait_cycles(RESET_REACH);
                    flush_for_core_reset();
                    core_in_reset = 1;
                    watch_first = 1;
                    for (int p = 0; p < CLIENTS; p++) begin
                      first_taken[p] = 0;
                      traffic[p].ready_pct = 100;
                      address = pool_base[p] | 21'(random_below(32));
                      push_access(p, 1, address, random_data());
                      push_access(p, 0, address, '0);
                    end
                    wait_cycles(7);
                    void'(resolve_uncertain());
                    wait_cycles(last_edge - RESET_REACH - 7);
                    core_in_reset = 0;
                    wait_cycles(10);
                    core_reset_grace = 0;
                    for (int p = 0; p < CLIENTS; p++)
                      flushed[p].delete();
                  end
                join
                check_early_readies();
              end
            join
          end
        join
      end
    join

    // Every client takes its waiting request in the first ready cycle
    start = cycle;
    do begin
      all = 1;
      for (int p = 0; p < CLIENTS; p++)
        all &= first_taken[p] != 0;
      if (!all)
        @(posedge ck_core);
    end while (!all && cycle - start < 40);
    latest = 0;
    for (int p = 0; p < CLIENTS; p++) begin
      if (first_taken[p] == 0)
        report_error($sformatf("client %0d never became ready after the core reset", p));
      else if (first_taken[p] - core_release_cycle > latest)
        latest = first_taken[p] - core_release_cycle;
    end
    note($sformatf("client ports ready by %0d cycles after core_rst_n rose, each taking its waiting request",
                   latest));
    wait_cycles(40);
  endtask

  // core_rst_n falling at 10% to 90% of a ck_core cycle, on both aclk phases, in pulses over one edge, two
  // edges and more, with every port busy
  task automatic test_reset_fall();
    real fall_fraction [10];
    bit  aclk_at_first [10];
    int  low_edges     [10];
    real rise_fraction [10];
    bit  busy_axi      [10];
    fall_fraction = '{0.1, 0.3, 0.5, 0.7, 0.9, 0.1, 0.3, 0.5, 0.7, 0.9};
    aclk_at_first = '{1, 0, 1, 0, 1, 0, 1, 0, 1, 0};
    low_edges     = '{1, 2, 2, 1, 8, 8, 1, 30, 2, 3};
    rise_fraction = '{0.5, 0.4, 0.6, 0.2, 0.5, 0.5, 0.9, 0.3, 0.1, 0.7};
    busy_axi      = '{0, 0, 1, 1, 0, 1, 1, 0, 0, 1};
    note("core_rst_n falls between ck_core edges in mid-traffic: client ports closed from E3, PHY ports stopped by E7, AXI4-Lite readies closed from E5 and before the logic behind them is in reset");
    ready_after_fall_count = 0;
    ready_after_fall_edge = 0;
    all_traffic(50, 100, 100, 5);
    wait_cycles(100);
    for (int i = 0; i < 10; i++)
      reset_fall_pulse(fall_fraction[i], aclk_at_first[i], low_edges[i], rise_fraction[i], busy_axi[i]);
    note($sformatf("AXI4-Lite readies still high at %0d aclk edges from E3 on, the latest at E%0d, each before the logic behind them was in reset",
                   ready_after_fall_count, ready_after_fall_edge));
    drain(3000);
    sweep(5);
  endtask

  // The AXI register map, and aresetn alone in mid-traffic
  task automatic test_registers();
    logic [31:0] scratch;
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;
    bit write_aborted;
    logic [11:0] unmapped [7];
    note("register map");
    all_traffic(50, 60, 100, 5);
    register_expect(REG_ID, ID_VALUE, '1, "ID");
    register_expect(REG_FATAL, 32'h0, '1, "FATAL");
    register_expect(REG_SCRATCH, 32'h0, '1, "SCRATCH");
    scratch = random32();
    register_write(REG_SCRATCH, scratch);
    register_expect(REG_SCRATCH, scratch, '1, "SCRATCH");
    register_write(REG_ID, ~ID_VALUE);
    register_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    register_write(REG_FATAL, '1);
    register_expect(REG_FATAL, 32'h0, '1, "FATAL after a write");
    unmapped = '{12'h00C, 12'h010, 12'h0FC, 12'h11C, 12'h1FC, 12'h200, 12'hFFC};
    foreach (unmapped[i]) begin
      register_write(unmapped[i], random32());
      register_expect(unmapped[i], 32'h0, '1, "unmapped");
    end
    for (int c = 0; c < CHANNELS; c++) begin
      register_write(channel_register(c, REG_CORRECTED + 12'h4), '1);
      for (int r = 0; r < 6; r++)
        register_expect(channel_register(c, REG_CORRECTED + 12'(4 * r)), 32'h0, '1, "channel log");
      register_write(channel_register(c, REG_CLEAR), 32'h1);
    end
    register_expect(REG_SCRATCH, scratch, '1, "SCRATCH");

    note("aresetn low between a write's address and its data, then a read in the first cycle after");
    fork
      u_axi.write(REG_SCRATCH, ~scratch, 12, resp, write_aborted);
      begin
        repeat (4) @(posedge aclk);
        aresetn <= 1'b0;
        repeat (6) @(posedge aclk);
        aresetn <= 1'b1;
      end
    join
    if (!write_aborted)
      report_error("the AXI write finished although aresetn fell before its data");
    u_axi.read(REG_SCRATCH, 0, data, resp, aborted);
    if (aborted || resp != 2'b00 || data != scratch)
      report_error($sformatf("SCRATCH reads %h (resp %0d) after aresetn, expected %h", data, resp, scratch));

    note("aresetn low while read data waits for rready");
    fork
      u_axi.read(REG_ID, 30, data, resp, aborted);
      begin
        repeat (10) @(posedge aclk);
        aresetn <= 1'b0;
        repeat (5) @(posedge aclk);
        aresetn <= 1'b1;
      end
    join
    if (!aborted)
      report_error("the AXI read finished although aresetn fell before rready");
    u_axi.write(REG_SCRATCH, scratch ^ 32'h00FF_00FF, 0, resp, aborted);
    if (aborted || resp != 2'b00)
      report_error("AXI write in the first cycle after aresetn failed");
    register_expect(REG_SCRATCH, scratch ^ 32'h00FF_00FF, '1, "SCRATCH");
    register_expect(REG_ID, ID_VALUE, '1, "ID");
    wait_cycles(200);
    drain(3000);
    sweep(5);
  endtask

  // Response backpressure: slow and stopped response ready
  task automatic test_backpressure();
    for (int p = 0; p < CLIENTS; p++)
      read_bound[p] = 6000;
    note("response ready 20%");
    all_traffic(70, 100, 20, 6);
    wait_cycles(600);
    note("response ready held low for 200 cycles");
    set_ready(0);
    wait_cycles(200);
    note("response ready 60%");
    set_ready(60);
    wait_cycles(300);
    drain(4000);
    sweep(6);
  endtask

  // run selection
  initial begin
    core_rst_n = 1'b0;
    aresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    clocks_configured = 0;
    cycle = 0;
    error_count = 0;
    measuring = 0;
    core_in_reset = 0;
    core_reset_grace = 0;
    checks_enabled = 0;
    write_delay_worst = 0;
    watch_first = 0;
    core_release_cycle = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("latency=%d", forced_latency))
      forced_latency = 0;
    drift = $test$plusargs("drift");
    fence_after = $test$plusargs("fence");
    reset_fall_after = $test$plusargs("reset_fall");
    staging_after = $test$plusargs("staging");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    seed_random(seed);
    build_tables();

    rclk_phase[0] = period_ns * (0.05 + 0.4 * real'(random_below(1000)) / 1000.0);
    rclk_phase[1] = period_ns * (0.05 + 0.4 * real'(random_below(1000)) / 1000.0);
    for (int p = 0; p < CLIENTS; p++) begin
      pool_base[p] = {4'(p), 5'(random32()), 12'h000};
      traffic[p] = '{0, 50, 100, 100, 5, pool_base[p], -1};
      read_bound[p] = 1500;
      write_bound[p] = 1500;
      read_late_seen[p] = 0;
      write_late_seen[p] = 0;
      read_latency_max[p] = 0;
      write_latency_max[p] = 0;
      accepted_reads[p] = 0;
      accepted_writes[p] = 0;
      last_accept[p] = 0;
      timed_armed[p] = 0;
      timed_latency[p] = -1;
      busy[p] = 0;
      first_taken[p] = 0;
      fence_armed[p] = 0;
      staging_phase[p] = 0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      return_latency[c] = forced_latency != 0 ? forced_latency : 10 + (c + seed) % 5;
      pe_delay[c] = 0;
      pe_stuck[c] = 0;
      trigger[c] = '{0, 0, '0, '1, 0, 0};
      parity_events[c] = 0;
      clears[c] = 0;
      poisoned[c] = 0;
      fatal_allowed[c] = 0;
      fatal_required[c] = 0;
      fatal_seen[c] = 0;
      for (int x = 0; x < 2; x++) begin
        flip_next[c][x] = 0;
        flip_always[c][x] = 0;
        flip_after_clear[c][x] = 0;
      end
      for (int s = 0; s < 4; s++)
        status_count[c][s] = 0;
    end
    watchdog_cycles = (test_name == "workload") ? 12000 : 9000;
    note($sformatf("test %s, seed %0d, period %0.3f ns, read return latency %0d to %0d cycles%s", test_name, seed,
                   period_ns, forced_latency != 0 ? forced_latency : 10, forced_latency != 0 ? forced_latency : 14,
                   drift ? ", drifting read clocks" : ""));
    note($sformatf("read clocks rise %0.3f and %0.3f ns after ck_core, and half a period later", rclk_phase[0],
                   rclk_phase[1]));
    clocks_configured = 1;

    // Release the resets. Checks begin once the reset has reached every output.
    wait_cycles(RESET_REACH);
    core_in_reset = 1;
    checks_enabled = 1;
    wait_cycles(4);
    aresetn <= 1'b1;
    core_rst_n <= 1'b1;
    core_release_cycle = cycle;
    wait_cycles(RESET_STRETCH);
    core_in_reset = 0;
    wait_ready(40);
    note("out of reset");

    case (test_name)
      "workload":     test_workload();
      "reads":        test_reads();
      "writes":       test_writes();
      "order":        test_order();
      "streams":      test_streams();
      "fence":        test_fence();
      "parity":       test_parity();
      "fatal":        test_fatal();
      "ecc":          test_ecc();
      "core_reset":   test_core_reset();
      "registers":    test_registers();
      "backpressure": test_backpressure();
      "reset_fall":   test_reset_fall();
      "staging":      test_staging();
      default:        report_error($sformatf("no test named %s", test_name));
    endcase
    if (fence_after && test_name != "fence")
      test_fence();
    if (reset_fall_after && test_name != "reset_fall")
      test_reset_fall();
    if (staging_after && test_name != "staging")
      test_staging();
    finish_run();
  end

endmodule
