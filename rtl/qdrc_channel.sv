// Channel partition

module qdrc_channel
  import qdrc_pkg::*;
(
  input  logic                           ck_core,
  input  logic                           core_rst_n,
  input  logic                           phy_a_rclk,
  input  logic                           phy_b_rclk,
  input  logic                           scan_en,
  input  logic                           test_mode,
  input  logic [CHANNEL_SCAN_CHAINS-1:0] scan_in,
  output logic [CHANNEL_SCAN_CHAINS-1:0] scan_out,

  // port a, top side
  input  logic                           cmd_a_valid,
  input  logic                           cmd_a_write,
  input  logic [20:0]                    cmd_a_addr,
  input  logic [5:0]                     cmd_a_slot,
  output logic                           cmd_a_rd_credit,
  output logic                           cmd_a_wr_credit,
  output logic                           stg_a_rd_valid,
  output logic [5:0]                     stg_a_rd_slot,
  input  logic [63:0]                    stg_a_rd_data,
  output logic                           stg_a_free_valid,
  output logic [5:0]                     stg_a_free_slot,
  output logic                           rsp_a_valid,
  output logic [5:0]                     rsp_a_slot,
  output logic [63:0]                    rsp_a_data,
  output logic [1:0]                     rsp_a_status,
  output logic                           log_a_ecc_valid,
  output logic                           log_a_ecc_double,
  output logic [20:0]                    log_a_ecc_addr,

  // port b, top side
  input  logic                           cmd_b_valid,
  input  logic                           cmd_b_write,
  input  logic [20:0]                    cmd_b_addr,
  input  logic [5:0]                     cmd_b_slot,
  output logic                           cmd_b_rd_credit,
  output logic                           cmd_b_wr_credit,
  output logic                           stg_b_rd_valid,
  output logic [5:0]                     stg_b_rd_slot,
  input  logic [63:0]                    stg_b_rd_data,
  output logic                           stg_b_free_valid,
  output logic [5:0]                     stg_b_free_slot,
  output logic                           rsp_b_valid,
  output logic [5:0]                     rsp_b_slot,
  output logic [63:0]                    rsp_b_data,
  output logic [1:0]                     rsp_b_status,
  output logic                           log_b_ecc_valid,
  output logic                           log_b_ecc_double,
  output logic [20:0]                    log_b_ecc_addr,

  // error log
  output logic                           log_parity,
  output logic                           log_clear_fail,
  output logic                           log_replay_done,
  output logic                           log_fatal,

  // PHY port a
  output logic                           phy_a_ld,
  output logic                           phy_a_write,
  output logic [20:0]                    phy_a_addr,
  output logic                           phy_a_ainv,
  output logic                           phy_a_ap,
  output logic [71:0]                    phy_a_wdata,
  output logic [3:0]                     phy_a_wdinv,
  input  logic                           phy_a_qvld,
  input  logic [71:0]                    phy_a_rdata,
  input  logic [3:0]                     phy_a_rdinv,

  // PHY port b
  output logic                           phy_b_ld,
  output logic                           phy_b_write,
  output logic [20:0]                    phy_b_addr,
  output logic                           phy_b_ainv,
  output logic                           phy_b_ap,
  output logic [71:0]                    phy_b_wdata,
  output logic [3:0]                     phy_b_wdinv,
  input  logic                           phy_b_qvld,
  input  logic [71:0]                    phy_b_rdata,
  input  logic [3:0]                     phy_b_rdinv,

  output logic                           phy_cfg,
  input  logic                           phy_pe_n
);

  // Configuration register 3, data 8'h01, clears the device's address parity error flag.
  localparam logic [ADDR_BITS-1:0] CONFIG_ADDR = 21'h00_0103;

  function automatic int count_ones(input logic [ADDR_BITS:0] value);
    count_ones = 0;
    for (int i = 0; i <= ADDR_BITS; i++) begin
      count_ones += int'(value[i]);
    end
  endfunction

  localparam logic CONFIG_AP   = ^CONFIG_ADDR;
  localparam logic CONFIG_AINV = (ADDR_BITS + 1 - count_ones({CONFIG_AP, CONFIG_ADDR})) > (ADDR_BITS + 1) / 2;

  localparam int OUTSTANDING_BITS = 6;

  logic                        core_reset_n;
  logic                        rst;
  logic                        a_rclk_reset_n;
  logic                        b_rclk_reset_n;

  logic                        cmd_a_valid_q;
  logic                        cmd_a_write_q;
  logic [ADDR_BITS-1:0]        cmd_a_addr_q;
  logic [SLOT_BITS-1:0]        cmd_a_slot_q;
  logic                        cmd_b_valid_q;
  logic                        cmd_b_write_q;
  logic [ADDR_BITS-1:0]        cmd_b_addr_q;
  logic [SLOT_BITS-1:0]        cmd_b_slot_q;
  logic                        a_rd_credit;
  logic                        a_wr_credit;
  logic                        b_rd_credit;
  logic                        b_wr_credit;

  logic                        stop;
  logic                        window_shift;
  logic [WINDOW-1:0]           win_a_read;
  logic [WINDOW-1:0][ADDR_BITS-1:0] win_a_addr;
  logic [WINDOW-1:0]           win_b_read;
  logic [WINDOW-1:0][ADDR_BITS-1:0] win_b_addr;
  logic                        reissue;
  logic                        reissue_a_valid;
  logic                        reissue_a_write;
  logic [ADDR_BITS-1:0]        reissue_a_addr;
  logic [SLOT_BITS-1:0]        reissue_a_slot;
  logic                        reissue_a_ainv;
  logic                        reissue_a_ap;
  logic                        reissue_b_valid;
  logic                        reissue_b_write;
  logic [ADDR_BITS-1:0]        reissue_b_addr;
  logic [SLOT_BITS-1:0]        reissue_b_slot;
  logic                        reissue_b_ainv;
  logic                        reissue_b_ap;

  logic                        iss_a_valid;
  logic                        iss_a_write;
  logic [ADDR_BITS-1:0]        iss_a_addr;
  logic [SLOT_BITS-1:0]        iss_a_slot;
  logic                        iss_a_ainv;
  logic                        iss_a_ap;
  logic                        iss_b_valid;
  logic                        iss_b_write;
  logic [ADDR_BITS-1:0]        iss_b_addr;
  logic [SLOT_BITS-1:0]        iss_b_slot;
  logic                        iss_b_ainv;
  logic                        iss_b_ap;
  logic                        a_idle;
  logic                        b_idle;

  logic                        retire_a_valid;
  logic                        retire_a_write;
  logic [ADDR_BITS-1:0]        retire_a_addr;
  logic [SLOT_BITS-1:0]        retire_a_slot;
  logic                        retire_b_valid;
  logic                        retire_b_write;
  logic [ADDR_BITS-1:0]        retire_b_addr;
  logic [SLOT_BITS-1:0]        retire_b_slot;
  logic                        discard;
  logic                        fatal;
  logic                        clear_send;

  logic [DATA_BITS-1:0]        stg_a_data_q;
  logic [DATA_BITS-1:0]        stg_b_data_q;
  logic [WORD_BITS-1:0]        a_encoded_word;
  logic [DINV_BITS-1:0]        a_encoded_dinv;
  logic [WORD_BITS-1:0]        b_encoded_word;
  logic [DINV_BITS-1:0]        b_encoded_dinv;
  logic [WORD_BITS-1:0]        a_spare_word;
  logic [DINV_BITS-1:0]        a_spare_dinv;
  logic [WORD_BITS-1:0]        b_spare_word;
  logic [DINV_BITS-1:0]        b_spare_dinv;

  logic                        a_captured_valid;
  logic [WORD_BITS-1:0]        a_captured_word;
  logic [DINV_BITS-1:0]        a_captured_dinv;
  logic                        b_captured_valid;
  logic [WORD_BITS-1:0]        b_captured_word;
  logic [DINV_BITS-1:0]        b_captured_dinv;
  logic                        dec_a_valid;
  logic [DATA_BITS-1:0]        dec_a_data;
  logic [1:0]                  dec_a_status;
  logic                        dec_b_valid;
  logic [DATA_BITS-1:0]        dec_b_data;
  logic [1:0]                  dec_b_status;
  logic [OUTSTANDING_BITS-1:0] a_outstanding;
  logic [OUTSTANDING_BITS-1:0] b_outstanding;

  logic                        unused_inputs;

  // register the core reset
  always_ff @(posedge ck_core) begin
    core_reset_n <= core_rst_n;
  end

  assign rst = !core_reset_n;

  // reset each read clock domain
  qdrc_reset_sync u_a_rclk_reset (
    .clk    (phy_a_rclk),
    .arst_n (core_reset_n),
    .srst_n (a_rclk_reset_n)
  );

  qdrc_reset_sync u_b_rclk_reset (
    .clk    (phy_b_rclk),
    .arst_n (core_reset_n),
    .srst_n (b_rclk_reset_n)
  );

  // The command register has no reset, because the top holds valid low in reset and the
  // partition leaves reset one cycle after the top, so the first command after reset is kept.
  always_ff @(posedge ck_core) begin
    cmd_a_valid_q <= cmd_a_valid;
    cmd_b_valid_q <= cmd_b_valid;
    cmd_a_write_q <= cmd_a_write;
    cmd_a_addr_q  <= cmd_a_addr;
    cmd_a_slot_q  <= cmd_a_slot;
    cmd_b_write_q <= cmd_b_write;
    cmd_b_addr_q  <= cmd_b_addr;
    cmd_b_slot_q  <= cmd_b_slot;
  end

  // pick both ports
  qdrc_scheduler u_scheduler (
    .clk             (ck_core),
    .rst             (rst),
    .scan_en         (scan_en),
    .cmd_a_valid     (cmd_a_valid_q),
    .cmd_a_write     (cmd_a_write_q),
    .cmd_a_addr      (cmd_a_addr_q),
    .cmd_a_slot      (cmd_a_slot_q),
    .cmd_a_rd_credit (a_rd_credit),
    .cmd_a_wr_credit (a_wr_credit),
    .cmd_b_valid     (cmd_b_valid_q),
    .cmd_b_write     (cmd_b_write_q),
    .cmd_b_addr      (cmd_b_addr_q),
    .cmd_b_slot      (cmd_b_slot_q),
    .cmd_b_rd_credit (b_rd_credit),
    .cmd_b_wr_credit (b_wr_credit),
    .stop            (stop),
    .window_shift    (window_shift),
    .win_a_read      (win_a_read),
    .win_a_addr      (win_a_addr),
    .win_b_read      (win_b_read),
    .win_b_addr      (win_b_addr),
    .reissue         (reissue),
    .reissue_a_valid (reissue_a_valid),
    .reissue_a_write (reissue_a_write),
    .reissue_a_addr  (reissue_a_addr),
    .reissue_a_slot  (reissue_a_slot),
    .reissue_a_ainv  (reissue_a_ainv),
    .reissue_a_ap    (reissue_a_ap),
    .reissue_b_valid (reissue_b_valid),
    .reissue_b_write (reissue_b_write),
    .reissue_b_addr  (reissue_b_addr),
    .reissue_b_slot  (reissue_b_slot),
    .reissue_b_ainv  (reissue_b_ainv),
    .reissue_b_ap    (reissue_b_ap),
    .iss_a_valid     (iss_a_valid),
    .iss_a_write     (iss_a_write),
    .iss_a_addr      (iss_a_addr),
    .iss_a_slot      (iss_a_slot),
    .iss_a_ainv      (iss_a_ainv),
    .iss_a_ap        (iss_a_ap),
    .stg_a_rd_valid  (stg_a_rd_valid),
    .stg_a_rd_slot   (stg_a_rd_slot),
    .a_idle          (a_idle),
    .iss_b_valid     (iss_b_valid),
    .iss_b_write     (iss_b_write),
    .iss_b_addr      (iss_b_addr),
    .iss_b_slot      (iss_b_slot),
    .iss_b_ainv      (iss_b_ainv),
    .iss_b_ap        (iss_b_ap),
    .stg_b_rd_valid  (stg_b_rd_valid),
    .stg_b_rd_slot   (stg_b_rd_slot),
    .b_idle          (b_idle)
  );

  // register credits to the top
  always_ff @(posedge ck_core) begin
    if (rst) begin
      cmd_a_rd_credit <= 1'b0;
      cmd_a_wr_credit <= 1'b0;
      cmd_b_rd_credit <= 1'b0;
      cmd_b_wr_credit <= 1'b0;
    end else begin
      cmd_a_rd_credit <= a_rd_credit;
      cmd_a_wr_credit <= a_wr_credit;
      cmd_b_rd_credit <= b_rd_credit;
      cmd_b_wr_credit <= b_wr_credit;
    end
  end

  // hold the issued pairs for replay
  qdrc_replay u_replay (
    .clk               (ck_core),
    .rst               (rst),
    .scan_en           (scan_en),
    .phy_pe_n          (phy_pe_n),
    .iss_a_valid       (iss_a_valid),
    .iss_a_write       (iss_a_write),
    .iss_a_addr        (iss_a_addr),
    .iss_a_slot        (iss_a_slot),
    .iss_a_ainv        (iss_a_ainv),
    .iss_a_ap          (iss_a_ap),
    .iss_b_valid       (iss_b_valid),
    .iss_b_write       (iss_b_write),
    .iss_b_addr        (iss_b_addr),
    .iss_b_slot        (iss_b_slot),
    .iss_b_ainv        (iss_b_ainv),
    .iss_b_ap          (iss_b_ap),
    .phy_busy          (phy_a_ld || phy_b_ld),
    .reads_outstanding ((a_outstanding != '0) || (b_outstanding != '0)),
    .stop              (stop),
    .window_shift      (window_shift),
    .win_a_read        (win_a_read),
    .win_a_addr        (win_a_addr),
    .win_b_read        (win_b_read),
    .win_b_addr        (win_b_addr),
    .reissue           (reissue),
    .reissue_a_valid   (reissue_a_valid),
    .reissue_a_write   (reissue_a_write),
    .reissue_a_addr    (reissue_a_addr),
    .reissue_a_slot    (reissue_a_slot),
    .reissue_a_ainv    (reissue_a_ainv),
    .reissue_a_ap      (reissue_a_ap),
    .reissue_b_valid   (reissue_b_valid),
    .reissue_b_write   (reissue_b_write),
    .reissue_b_addr    (reissue_b_addr),
    .reissue_b_slot    (reissue_b_slot),
    .reissue_b_ainv    (reissue_b_ainv),
    .reissue_b_ap      (reissue_b_ap),
    .retire_a_valid    (retire_a_valid),
    .retire_a_write    (retire_a_write),
    .retire_a_addr     (retire_a_addr),
    .retire_a_slot     (retire_a_slot),
    .retire_b_valid    (retire_b_valid),
    .retire_b_write    (retire_b_write),
    .retire_b_addr     (retire_b_addr),
    .retire_b_slot     (retire_b_slot),
    .discard           (discard),
    .fatal             (fatal),
    .clear_send        (clear_send),
    .log_parity        (log_parity),
    .log_clear_fail    (log_clear_fail),
    .log_replay_done   (log_replay_done)
  );

  assign log_fatal = fatal;

  // drive the PHY commands, with the clear on port a
  always_ff @(posedge ck_core) begin
    if (rst || fatal) begin
      phy_a_ld <= 1'b0;
      phy_b_ld <= 1'b0;
      phy_cfg  <= 1'b0;
    end else begin
      phy_a_ld <= iss_a_valid || clear_send;
      phy_b_ld <= iss_b_valid;
      phy_cfg  <= clear_send;
    end
    if (clear_send) begin
      phy_a_write <= 1'b1;
      phy_a_addr  <= CONFIG_ADDR ^ {ADDR_BITS{CONFIG_AINV}};
      phy_a_ainv  <= CONFIG_AINV;
      phy_a_ap    <= CONFIG_AP ^ CONFIG_AINV;
    end else begin
      phy_a_write <= iss_a_write;
      phy_a_addr  <= iss_a_addr ^ {ADDR_BITS{iss_a_ainv}};
      phy_a_ainv  <= iss_a_ainv;
      phy_a_ap    <= iss_a_ap ^ iss_a_ainv;
    end
    phy_b_write <= iss_b_write;
    phy_b_addr  <= iss_b_addr ^ {ADDR_BITS{iss_b_ainv}};
    phy_b_ainv  <= iss_b_ainv;
    phy_b_ap    <= iss_b_ap ^ iss_b_ainv;
  end

  // count reads sent and not yet decoded
  always_ff @(posedge ck_core) begin
    if (rst) begin
      a_outstanding <= '0;
      b_outstanding <= '0;
    end else begin
      a_outstanding <= a_outstanding + OUTSTANDING_BITS'(phy_a_ld && !phy_a_write) - OUTSTANDING_BITS'(dec_a_valid);
      b_outstanding <= b_outstanding + OUTSTANDING_BITS'(phy_b_ld && !phy_b_write) - OUTSTANDING_BITS'(dec_b_valid);
    end
  end

  // register staging data at the north edge
  always_ff @(posedge ck_core) begin
    stg_a_data_q <= stg_a_rd_data;
    stg_b_data_q <= stg_b_rd_data;
  end

  // encode write data
  qdrc_wdata_encode u_a_encode (
    .clk  (ck_core),
    .rst  (rst),
    .data (stg_a_data_q),
    .word (a_encoded_word),
    .dinv (a_encoded_dinv)
  );

  qdrc_wdata_encode u_b_encode (
    .clk  (ck_core),
    .rst  (rst),
    .data (stg_b_data_q),
    .word (b_encoded_word),
    .dinv (b_encoded_dinv)
  );

  // delay write data to five cycles after its command
  always_ff @(posedge ck_core) begin
    if (rst) begin
      a_spare_word <= POISON_WORD;
      a_spare_dinv <= POISON_DINV;
      b_spare_word <= POISON_WORD;
      b_spare_dinv <= POISON_DINV;
      phy_a_wdata  <= POISON_WORD;
      phy_a_wdinv  <= POISON_DINV;
      phy_b_wdata  <= POISON_WORD;
      phy_b_wdinv  <= POISON_DINV;
    end else begin
      a_spare_word <= a_encoded_word;
      a_spare_dinv <= a_encoded_dinv;
      b_spare_word <= b_encoded_word;
      b_spare_dinv <= b_encoded_dinv;
      phy_a_wdata  <= a_spare_word;
      phy_a_wdinv  <= a_spare_dinv;
      phy_b_wdata  <= b_spare_word;
      phy_b_wdinv  <= b_spare_dinv;
    end
  end

  // capture read data
  qdrc_capture_fifo u_a_capture (
    .rclk       (phy_a_rclk),
    .rclk_rst_n (a_rclk_reset_n),
    .qvld       (phy_a_qvld),
    .rdata      (phy_a_rdata),
    .rdinv      (phy_a_rdinv),
    .clk        (ck_core),
    .rst        (rst),
    .scan_en    (scan_en),
    .out_valid  (a_captured_valid),
    .out_word   (a_captured_word),
    .out_dinv   (a_captured_dinv)
  );

  qdrc_capture_fifo u_b_capture (
    .rclk       (phy_b_rclk),
    .rclk_rst_n (b_rclk_reset_n),
    .qvld       (phy_b_qvld),
    .rdata      (phy_b_rdata),
    .rdinv      (phy_b_rdinv),
    .clk        (ck_core),
    .rst        (rst),
    .scan_en    (scan_en),
    .out_valid  (b_captured_valid),
    .out_word   (b_captured_word),
    .out_dinv   (b_captured_dinv)
  );

  // decode read data
  qdrc_rdata_decode u_a_decode (
    .clk        (ck_core),
    .rst        (rst),
    .in_valid   (a_captured_valid),
    .in_word    (a_captured_word),
    .in_dinv    (a_captured_dinv),
    .out_valid  (dec_a_valid),
    .out_data   (dec_a_data),
    .out_status (dec_a_status)
  );

  qdrc_rdata_decode u_b_decode (
    .clk        (ck_core),
    .rst        (rst),
    .in_valid   (b_captured_valid),
    .in_word    (b_captured_word),
    .in_dinv    (b_captured_dinv),
    .out_valid  (dec_b_valid),
    .out_data   (dec_b_data),
    .out_status (dec_b_status)
  );

  // answer reads and free staging slots
  qdrc_return u_return (
    .clk              (ck_core),
    .rst              (rst),
    .scan_en          (scan_en),
    .retire           (window_shift),
    .discard          (discard),
    .fatal            (fatal),
    .dec_a_valid      (dec_a_valid),
    .dec_a_data       (dec_a_data),
    .dec_a_status     (dec_a_status),
    .dec_b_valid      (dec_b_valid),
    .dec_b_data       (dec_b_data),
    .dec_b_status     (dec_b_status),
    .retire_a_valid   (retire_a_valid),
    .retire_a_write   (retire_a_write),
    .retire_a_addr    (retire_a_addr),
    .retire_a_slot    (retire_a_slot),
    .retire_b_valid   (retire_b_valid),
    .retire_b_write   (retire_b_write),
    .retire_b_addr    (retire_b_addr),
    .retire_b_slot    (retire_b_slot),
    .rsp_a_valid      (rsp_a_valid),
    .rsp_a_slot       (rsp_a_slot),
    .rsp_a_data       (rsp_a_data),
    .rsp_a_status     (rsp_a_status),
    .stg_a_free_valid (stg_a_free_valid),
    .stg_a_free_slot  (stg_a_free_slot),
    .log_a_ecc_valid  (log_a_ecc_valid),
    .log_a_ecc_double (log_a_ecc_double),
    .log_a_ecc_addr   (log_a_ecc_addr),
    .rsp_b_valid      (rsp_b_valid),
    .rsp_b_slot       (rsp_b_slot),
    .rsp_b_data       (rsp_b_data),
    .rsp_b_status     (rsp_b_status),
    .stg_b_free_valid (stg_b_free_valid),
    .stg_b_free_slot  (stg_b_free_slot),
    .log_b_ecc_valid  (log_b_ecc_valid),
    .log_b_ecc_double (log_b_ecc_double),
    .log_b_ecc_addr   (log_b_ecc_addr)
  );

  // tie off scan until the chains are stitched
  assign scan_out = '0;

  assign unused_inputs = ^{test_mode, scan_in, a_idle, b_idle};

  // Arm the checks after a whole reset
  // From a random start the state holds any value, and the reset itself can
  // pulse for a cycle or two before the real one arrives, which leaves the read
  // clock domains behind. The checks therefore wait for 8 cycles of reset.
  logic [3:0] reset_cycles;
  logic       checks_on;
  initial begin
    reset_cycles = '0;
    checks_on = 1'b0;
  end
  always @(posedge ck_core) begin
    reset_cycles <= rst !== 1'b1 ? '0 : reset_cycles + {3'b0, !reset_cycles[3]};
    if (reset_cycles[3]) checks_on <= 1'b1;
  end

  // send the clear only into an empty slot
  assert property (@(posedge ck_core) disable iff (!checks_on || rst !== 1'b0) clear_send |-> !iss_a_valid && !iss_b_valid);

endmodule
