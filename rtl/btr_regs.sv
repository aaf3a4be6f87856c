// ======================================================================
// btr_regs.sv : register port, clock crossing and configuration
// ======================================================================

module btr_regs (
  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Register port, cfg side
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_wr,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Configuration and status
  output logic        ctrl_enable,
  output logic [31:0] thresh,
  output logic [23:0] emin,
  input  logic [2:0]  drop_inc,
  input  logic        burst_event,
  input  logic [5:0]  buf_busy,
  input  logic        corr_busy,
  input  logic        resamp_busy,

  // Table port, time plan
  output logic        tp_req,
  output logic        tp_wr,
  output logic [8:0]  tp_addr,
  output logic [31:0] tp_wdata,
  input  logic        tp_done,
  input  logic [31:0] tp_rdata,

  // Table port, unique words
  output logic        uw_req,
  output logic        uw_wr,
  output logic [7:0]  uw_addr,
  output logic [15:0] uw_wdata,
  input  logic        uw_done,
  input  logic [15:0] uw_rdata,

  // Table port, coefficients
  output logic        cf_req,
  output logic        cf_wr,
  output logic [5:0]  cf_addr,
  output logic [63:0] cf_wdata,
  input  logic        cf_done,
  input  logic [63:0] cf_rdata
);

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------
  localparam logic [7:0]  ADDR_ID       = 8'h00;
  localparam logic [7:0]  ADDR_CTRL     = 8'h01;
  localparam logic [7:0]  ADDR_STATUS   = 8'h02;
  localparam logic [7:0]  ADDR_THRESH0  = 8'h04;
  localparam logic [7:0]  ADDR_THRESH1  = 8'h05;
  localparam logic [7:0]  ADDR_THRESH2  = 8'h06;
  localparam logic [7:0]  ADDR_THRESH3  = 8'h07;
  localparam logic [7:0]  ADDR_EMIN     = 8'h08;
  localparam logic [7:0]  ADDR_DROPS    = 8'h0C;
  localparam logic [7:0]  ADDR_BURSTS   = 8'h0D;
  localparam logic [7:0]  ADDR_TADDR    = 8'h10;
  localparam logic [7:0]  ADDR_TDATA    = 8'h11;
  localparam logic [7:0]  ADDR_TSTAGE   = 8'h12;
  localparam logic [7:0]  ADDR_TDATA_HI = 8'h13;

  localparam logic [31:0] BLOCK_ID      = 32'h4254_5231;

  localparam logic [1:0]  TABLE_PLAN    = 2'd0;
  localparam logic [1:0]  TABLE_WORDS   = 2'd1;
  localparam logic [1:0]  TABLE_COEF    = 2'd2;
  localparam logic [1:0]  TABLE_NONE    = 2'd3;

  // ------------------------------------------------------------------
  // Crossing signals
  // ------------------------------------------------------------------
  logic        cfg_request;
  logic        cfg_request_sync;
  logic        core_ack;
  logic        core_ack_sync;

  logic        hold_wr;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] core_rdata;

  // ==================================================================
  // cfg side
  // ==================================================================

  // The acknowledge synchronizer keeps running through a cfg reset, so
  // the first request after the reset already sees a core side that is
  // still busy with an access from before the reset.
  btr_sync u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (core_ack),
    .q     (core_ack_sync)
  );

  logic take_request;

  assign take_request = reg_req & ~cfg_request & ~reg_ack & ~core_ack_sync;

  // Request held for the core
  always_ff @(posedge cfg_clk) begin
    if (take_request) begin
      hold_wr    <= reg_wr;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // Four-phase handshake
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_request <= 1'b0;
      reg_ack     <= 1'b0;
      reg_rdata   <= 32'd0;
    end else begin
      if (take_request) begin
        cfg_request <= 1'b1;
      end

      if (cfg_request && core_ack_sync) begin
        cfg_request <= 1'b0;
        reg_ack     <= 1'b1;
        reg_rdata   <= hold_wr ? 32'd0 : core_rdata;
      end

      if (reg_ack && !reg_req && !core_ack_sync) begin
        reg_ack   <= 1'b0;
        reg_rdata <= 32'd0;
      end
    end
  end

  // ==================================================================
  // Core side
  // ==================================================================

  btr_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (cfg_request),
    .q     (cfg_request_sync)
  );

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------
  logic [7:0]  thresh_carrier [4];
  logic [15:0] drops;
  logic [15:0] bursts;
  logic [10:0] taddr;
  logic [31:0] tstage;

  logic [1:0]  table_select;
  logic [8:0]  table_word;

  assign table_select = taddr[10:9];
  assign table_word   = taddr[8:0];

  assign thresh = {thresh_carrier[3], thresh_carrier[2], thresh_carrier[1], thresh_carrier[0]};

  // ------------------------------------------------------------------
  // Access decode
  // ------------------------------------------------------------------
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_TABLE,
    CORE_DONE
  } core_state_t;

  core_state_t core_state;

  logic table_access;
  logic execute;
  logic register_write;
  logic register_read;
  logic start_table;

  assign table_access = (table_select != TABLE_NONE) &&
                        ((hold_addr == ADDR_TDATA) ||
                         (hold_addr == ADDR_TDATA_HI && !hold_wr && table_select == TABLE_COEF));

  assign execute        = (core_state == CORE_IDLE) && cfg_request_sync;
  assign register_write = execute && hold_wr && !table_access;
  assign register_read  = execute && !hold_wr && !table_access;
  assign start_table    = execute && table_access;

  // ------------------------------------------------------------------
  // Read select
  // ------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (hold_addr)
      ADDR_ID:       read_value = BLOCK_ID;
      ADDR_CTRL:     read_value = {31'd0, ctrl_enable};
      ADDR_STATUS:   read_value = {22'd0, resamp_busy, corr_busy, 2'd0, buf_busy};
      ADDR_THRESH0:  read_value = {24'd0, thresh_carrier[0]};
      ADDR_THRESH1:  read_value = {24'd0, thresh_carrier[1]};
      ADDR_THRESH2:  read_value = {24'd0, thresh_carrier[2]};
      ADDR_THRESH3:  read_value = {24'd0, thresh_carrier[3]};
      ADDR_EMIN:     read_value = {8'd0, emin};
      ADDR_DROPS:    read_value = {16'd0, drops};
      ADDR_BURSTS:   read_value = {16'd0, bursts};
      ADDR_TADDR:    read_value = {21'd0, taddr};
      ADDR_TSTAGE:   read_value = tstage;
      default:       read_value = 32'd0;
    endcase
  end

  // ------------------------------------------------------------------
  // Configuration registers
  // ------------------------------------------------------------------
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctrl_enable       <= 1'b0;
      thresh_carrier[0] <= 8'h80;
      thresh_carrier[1] <= 8'h80;
      thresh_carrier[2] <= 8'h80;
      thresh_carrier[3] <= 8'h80;
      emin              <= 24'd1;
    end else if (register_write) begin
      case (hold_addr)
        ADDR_CTRL:    ctrl_enable       <= hold_wdata[0];
        ADDR_THRESH0: thresh_carrier[0] <= hold_wdata[7:0];
        ADDR_THRESH1: thresh_carrier[1] <= hold_wdata[7:0];
        ADDR_THRESH2: thresh_carrier[2] <= hold_wdata[7:0];
        ADDR_THRESH3: thresh_carrier[3] <= hold_wdata[7:0];
        ADDR_EMIN:    emin              <= hold_wdata[23:0];
        default:      ;
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------
  logic [16:0] drops_sum;

  assign drops_sum = {1'b0, drops} + {14'd0, drop_inc};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drops <= 16'd0;
    end else if (register_write && hold_addr == ADDR_DROPS) begin
      drops <= hold_wdata[15:0];
    end else if (drops_sum[16]) begin
      drops <= 16'hFFFF;
    end else begin
      drops <= drops_sum[15:0];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bursts <= 16'd0;
    end else if (register_write && hold_addr == ADDR_BURSTS) begin
      bursts <= hold_wdata[15:0];
    end else if (burst_event) begin
      bursts <= bursts + 16'd1;
    end
  end

  // ------------------------------------------------------------------
  // Table address and staging, kept through a core reset
  // ------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (register_write && hold_addr == ADDR_TADDR) begin
      taddr <= hold_wdata[10:0];
    end

    if (register_write && hold_addr == ADDR_TSTAGE) begin
      tstage <= hold_wdata;
    end
  end

  // ------------------------------------------------------------------
  // Table access
  // ------------------------------------------------------------------
  logic        table_wr;
  logic        table_high;
  logic [31:0] table_wdata;
  logic        table_done;
  logic [31:0] table_rdata;

  always_ff @(posedge core_clk) begin
    if (start_table) begin
      table_wr    <= hold_wr;
      table_high  <= (hold_addr == ADDR_TDATA_HI);
      table_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tp_req <= 1'b0;
      uw_req <= 1'b0;
      cf_req <= 1'b0;
    end else begin
      if (start_table) begin
        tp_req <= (table_select == TABLE_PLAN);
        uw_req <= (table_select == TABLE_WORDS);
        cf_req <= (table_select == TABLE_COEF);
      end

      if (table_done) begin
        tp_req <= 1'b0;
        uw_req <= 1'b0;
        cf_req <= 1'b0;
      end
    end
  end

  assign tp_wr    = table_wr;
  assign tp_addr  = table_word;
  assign tp_wdata = table_wdata;

  assign uw_wr    = table_wr;
  assign uw_addr  = table_word[7:0];
  assign uw_wdata = table_wdata[15:0];

  assign cf_wr    = table_wr;
  assign cf_addr  = table_word[5:0];
  assign cf_wdata = {tstage, table_wdata};

  assign table_done = (tp_req & tp_done) | (uw_req & uw_done) | (cf_req & cf_done);

  always_comb begin
    table_rdata = 32'd0;
    if (tp_req) begin
      table_rdata = tp_rdata;
    end else if (uw_req) begin
      table_rdata = {16'd0, uw_rdata};
    end else if (table_high) begin
      table_rdata = cf_rdata[63:32];
    end else begin
      table_rdata = cf_rdata[31:0];
    end
  end

  // ------------------------------------------------------------------
  // Core handshake
  // ------------------------------------------------------------------
  // A request that falls before the access ends can only come from a cfg
  // reset. The acknowledge is then raised early and held until the core
  // side is idle again, which keeps a new request from being taken while
  // the old access still uses the held registers.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      core_ack   <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (start_table) begin
            core_state <= CORE_TABLE;
          end else if (execute) begin
            core_state <= CORE_DONE;
            core_ack   <= 1'b1;
          end
        end

        CORE_TABLE: begin
          if (table_done) begin
            core_state <= CORE_DONE;
          end

          if (table_done || !cfg_request_sync) begin
            core_ack <= 1'b1;
          end
        end

        default: begin
          if (!cfg_request_sync) begin
            core_state <= CORE_IDLE;
            core_ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // Read data for the cfg side
  always_ff @(posedge core_clk) begin
    if (register_read) begin
      core_rdata <= read_value;
    end else if (table_done) begin
      core_rdata <= table_rdata;
    end
  end

endmodule
