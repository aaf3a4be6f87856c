// ======================================================================
// btr.sv : Oujda-BTR burst timing estimator top level
// ======================================================================

module btr #(
  parameter int LANES = 64
) (
  // Core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Channelizer stream
  input  logic        chn_valid,
  output logic        chn_ready,
  input  logic [31:0] chn_data,
  input  logic [5:0]  chn_tag,
  input  logic        chn_sob,
  input  logic        chn_eob,
  input  logic [23:0] sfc_count,

  // Demodulator stream
  output logic        dmd_valid,
  input  logic        dmd_ready,
  output logic [31:0] dmd_data,
  output logic        dmd_sob,
  output logic        dmd_eob,

  // Register port
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_wr,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // ------------------------------------------------------------------
  // Burst information word, carried from ingest to the resampler
  //   [1:0]   carrier          [7:2]   entry index
  //   [11:8]  superframe tag   [19:12] lag count minus 1
  //   [28:20] burst length - 1 [33:29] unique-word select
  //   [39:34] unique-word length minus 1
  // ------------------------------------------------------------------
  localparam int INFO_W = 40;

  // Reset synchronizers
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  btr_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  btr_reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

  // Configuration and counters
  logic               ctrl_enable;
  logic [31:0]        thresh;
  logic [23:0]        emin;
  logic [2:0]         drop_inc;
  logic               burst_event;
  logic [5:0]         buf_busy;
  logic               corr_busy;
  logic               resamp_busy;

  // Table access, time plan
  logic               tp_req;
  logic               tp_wr;
  logic [8:0]         tp_addr;
  logic [31:0]        tp_wdata;
  logic               tp_done;
  logic [31:0]        tp_rdata;

  // Table access, unique words
  logic               uw_req;
  logic               uw_wr;
  logic [7:0]         uw_addr;
  logic [15:0]        uw_wdata;
  logic               uw_done;
  logic [15:0]        uw_rdata;

  // Table access, coefficients
  logic               cf_req;
  logic               cf_wr;
  logic [5:0]         cf_addr;
  logic [63:0]        cf_wdata;
  logic               cf_done;
  logic [63:0]        cf_rdata;

  // Buffer allocation between ingest and scheduler
  logic [5:0]         buf_free;
  logic               alloc_valid;
  logic [2:0]         alloc_buf;
  logic [5:0]         abandon_mask;
  logic               full_valid;
  logic [2:0]         full_buf;
  logic [INFO_W-1:0]  full_info;

  // Buffer write port from ingest
  logic               wr_en;
  logic [2:0]         wr_buf;
  logic [8:0]         wr_addr;
  logic [31:0]        wr_data;

  // Buffer read port of the resampler
  logic               rrd_en;
  logic [2:0]         rrd_buf;
  logic [8:0]         rrd_addr;
  logic               rrd_valid;
  logic [31:0]        rrd_data;

  // Resampler jobs
  logic               job_valid;
  logic               job_ready;
  logic [2:0]         job_buf;
  logic [INFO_W-1:0]  job_info;
  logic               job_detected;
  logic [13:0]        job_epoch;
  logic               job_done;

  // Correlation path, inside the burst core
  logic               crd_en;
  logic               crd_leave;
  logic [2:0]         crd_buf;
  logic [8:0]         crd_addr;
  logic               corr_read;
  logic               leave_read;
  logic [31:0]        bank_word;

  logic               ref_load;
  logic [4:0]         ref_sel;
  logic               ref_loaded;
  logic               ref_swap;
  logic [1:0]         ref_sym;
  logic               ref_valid;
  logic               ref_first;

  logic               pass_start;
  logic [LANES/8-1:0] group_enable;
  logic               readout_start;
  logic [16:0]        res_re;
  logic [16:0]        res_im;

  logic               burst_start;
  logic [3:0]         burst_carrier;
  logic [5:0]         burst_uwlen_m1;
  logic               lag_valid;
  logic               lag_last;
  logic               peak_done;
  logic               peak_detected;
  logic [13:0]        peak_epoch;

  // Register port and crossing
  btr_regs u_regs (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_sync_n),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_wr        (reg_wr),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .ctrl_enable   (ctrl_enable),
    .thresh        (thresh),
    .emin          (emin),
    .drop_inc      (drop_inc),
    .burst_event   (burst_event),
    .buf_busy      (buf_busy),
    .corr_busy     (corr_busy),
    .resamp_busy   (resamp_busy),
    .tp_req        (tp_req),
    .tp_wr         (tp_wr),
    .tp_addr       (tp_addr),
    .tp_wdata      (tp_wdata),
    .tp_done       (tp_done),
    .tp_rdata      (tp_rdata),
    .uw_req        (uw_req),
    .uw_wr         (uw_wr),
    .uw_addr       (uw_addr),
    .uw_wdata      (uw_wdata),
    .uw_done       (uw_done),
    .uw_rdata      (uw_rdata),
    .cf_req        (cf_req),
    .cf_wr         (cf_wr),
    .cf_addr       (cf_addr),
    .cf_wdata      (cf_wdata),
    .cf_done       (cf_done),
    .cf_rdata      (cf_rdata)
  );

  // Ingest and time plan
  btr_ingest #(
    .INFO_W (INFO_W)
  ) u_ingest (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .chn_valid     (chn_valid),
    .chn_ready     (chn_ready),
    .chn_data      (chn_data),
    .chn_tag       (chn_tag),
    .chn_sob       (chn_sob),
    .chn_eob       (chn_eob),
    .sfc_count     (sfc_count),
    .ctrl_enable   (ctrl_enable),
    .drop_inc      (drop_inc),
    .tp_req        (tp_req),
    .tp_wr         (tp_wr),
    .tp_addr       (tp_addr),
    .tp_wdata      (tp_wdata),
    .tp_done       (tp_done),
    .tp_rdata      (tp_rdata),
    .buf_free      (buf_free),
    .alloc_valid   (alloc_valid),
    .alloc_buf     (alloc_buf),
    .abandon_mask  (abandon_mask),
    .full_valid    (full_valid),
    .full_buf      (full_buf),
    .full_info     (full_info),
    .wr_en         (wr_en),
    .wr_buf        (wr_buf),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data)
  );

  // Burst buffers
  btr_bufbank u_bufbank (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .wr_en      (wr_en),
    .wr_buf     (wr_buf),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .crd_en     (crd_en),
    .crd_leave  (crd_leave),
    .crd_buf    (crd_buf),
    .crd_addr   (crd_addr),
    .corr_read  (corr_read),
    .leave_read (leave_read),
    .bank_word  (bank_word),
    .rrd_en     (rrd_en),
    .rrd_buf    (rrd_buf),
    .rrd_addr   (rrd_addr),
    .rrd_valid  (rrd_valid),
    .rrd_data   (rrd_data)
  );

  // Scheduler
  btr_sched #(
    .LANES  (LANES),
    .INFO_W (INFO_W)
  ) u_sched (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .buf_free       (buf_free),
    .buf_busy       (buf_busy),
    .corr_busy      (corr_busy),
    .alloc_valid    (alloc_valid),
    .alloc_buf      (alloc_buf),
    .abandon_mask   (abandon_mask),
    .full_valid     (full_valid),
    .full_buf       (full_buf),
    .full_info      (full_info),
    .crd_en         (crd_en),
    .crd_leave      (crd_leave),
    .crd_buf        (crd_buf),
    .crd_addr       (crd_addr),
    .ref_load       (ref_load),
    .ref_sel        (ref_sel),
    .ref_loaded     (ref_loaded),
    .ref_swap       (ref_swap),
    .pass_start     (pass_start),
    .group_enable   (group_enable),
    .readout_start  (readout_start),
    .burst_start    (burst_start),
    .burst_carrier  (burst_carrier),
    .burst_uwlen_m1 (burst_uwlen_m1),
    .lag_valid      (lag_valid),
    .lag_last       (lag_last),
    .peak_done      (peak_done),
    .peak_detected  (peak_detected),
    .peak_epoch     (peak_epoch),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_buf        (job_buf),
    .job_info       (job_info),
    .job_detected   (job_detected),
    .job_epoch      (job_epoch),
    .job_done       (job_done)
  );

  // Unique-word store and reference stream
  btr_uw u_uw (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .uw_req     (uw_req),
    .uw_wr      (uw_wr),
    .uw_addr    (uw_addr),
    .uw_wdata   (uw_wdata),
    .uw_done    (uw_done),
    .uw_rdata   (uw_rdata),
    .ref_load   (ref_load),
    .ref_sel    (ref_sel),
    .ref_loaded (ref_loaded),
    .ref_swap   (ref_swap),
    .pass_start (pass_start),
    .ref_len_m1 (burst_uwlen_m1),
    .ref_sym    (ref_sym),
    .ref_valid  (ref_valid),
    .ref_first  (ref_first)
  );

  // Correlator lanes
  btr_corr #(
    .LANES (LANES)
  ) u_corr (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .group_enable  (group_enable),
    .readout_start (readout_start),
    .corr_read     (corr_read),
    .bank_word     (bank_word),
    .ref_sym       (ref_sym),
    .ref_valid     (ref_valid),
    .ref_first     (ref_first),
    .res_re        (res_re),
    .res_im        (res_im)
  );

  // Peak unit
  btr_peak u_peak (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .thresh         (thresh),
    .emin           (emin),
    .burst_start    (burst_start),
    .burst_carrier  (burst_carrier),
    .burst_uwlen_m1 (burst_uwlen_m1),
    .pass_start     (pass_start),
    .corr_read      (corr_read),
    .leave_read     (leave_read),
    .bank_word      (bank_word),
    .res_re         (res_re),
    .res_im         (res_im),
    .lag_valid      (lag_valid),
    .lag_last       (lag_last),
    .peak_done      (peak_done),
    .peak_detected  (peak_detected),
    .peak_epoch     (peak_epoch)
  );

  // Resampler and demodulator stream
  btr_resamp #(
    .INFO_W (INFO_W)
  ) u_resamp (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .job_valid    (job_valid),
    .job_ready    (job_ready),
    .job_buf      (job_buf),
    .job_info     (job_info),
    .job_detected (job_detected),
    .job_epoch    (job_epoch),
    .job_done     (job_done),
    .resamp_busy  (resamp_busy),
    .burst_event  (burst_event),
    .rrd_en       (rrd_en),
    .rrd_buf      (rrd_buf),
    .rrd_addr     (rrd_addr),
    .rrd_valid    (rrd_valid),
    .rrd_data     (rrd_data),
    .cf_req       (cf_req),
    .cf_wr        (cf_wr),
    .cf_addr      (cf_addr),
    .cf_wdata     (cf_wdata),
    .cf_done      (cf_done),
    .cf_rdata     (cf_rdata),
    .dmd_valid    (dmd_valid),
    .dmd_ready    (dmd_ready),
    .dmd_data     (dmd_data),
    .dmd_sob      (dmd_sob),
    .dmd_eob      (dmd_eob)
  );

  // Chains are stitched after placement; the flow replaces these ties
  assign scan_out = 9'd0;

endmodule
