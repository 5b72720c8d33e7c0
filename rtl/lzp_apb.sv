// Configuration and counters

module lzp_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_intest,
  input  logic        crossing_rst_n,
  input  logic        core_crossing_rst_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready_q,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        idle,
  input  logic [3:0]  byte_count,
  input  logic        seq_sent,
  input  logic        frame_sent,
  input  logic [2:0]  bad_slots,
  input  logic        clipped,
  output logic [5:0]  cfg_block_segments
);

  localparam logic [31:0] ID_VALUE = 32'h4C5A_0100;
  localparam logic [5:0] DEFAULT_SEGMENTS = 6'd32;
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CTRL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] SNAPSHOT_WORD = 10'h003;
  localparam logic [9:0] BYTES_WORD = 10'h004;
  localparam logic [9:0] SEQUENCES_WORD = 10'h005;
  localparam logic [9:0] FRAMES_WORD = 10'h006;
  localparam logic [9:0] BAD_SLOTS_WORD = 10'h007;
  localparam logic [9:0] CLIPPED_WORD = 10'h008;
  localparam logic [9:0] CYCLES_WORD = 10'h009;

  logic [11:0] paddr_q;
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [31:0] pwdata_q;
  logic [3:0]  pstrb_q;
  logic        access;
  logic [9:0]  word;
  logic        aligned;
  logic        counter_word;
  logic        ctrl_write;
  logic        ctrl_value_ok;
  logic        reserved_set;
  logic        snapshot_write;
  logic [31:0] read_data;
  logic        read_error;
  logic        write_error;
  logic [5:0]  ctrl_q;
  logic [5:0]  transfer_q;
  logic        resend;
  logic        cfg_req;
  logic        answered_q;
  logic        cfg_ack;
  logic        cfg_pending;
  logic        cfg_wanted;
  logic        cfg_wanted_sync;
  logic        idle_sync;
  logic        snap_req;
  logic        snap_ack;
  logic        snap_pending;
  logic        snap_valid;
  logic        cfg_level;
  logic        cfg_seen;
  logic        cfg_take;
  logic        snap_level;
  logic        snap_seen;
  logic        snap_load;
  logic        snapshot_clk;
  logic [3:0]  byte_count_q;
  logic        seq_sent_q;
  logic        frame_sent_q;
  logic [2:0]  bad_slots_q;
  logic        clipped_q;
  logic        busy_q;
  logic [31:0] bytes_count;
  logic [31:0] sequences_count;
  logic [31:0] frames_count;
  logic [31:0] bad_slots_count;
  logic [31:0] clipped_count;
  logic [31:0] cycles_count;
  logic [31:0] bytes_snapshot;
  logic [31:0] sequences_snapshot;
  logic [31:0] frames_snapshot;
  logic [31:0] bad_slots_snapshot;
  logic [31:0] clipped_snapshot;
  logic [31:0] cycles_snapshot;

  // Capture the APB inputs, or ones in internal test like every input boundary flop, so that the
  // unload never depends on the bus outside.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q <= test_intest || apb_psel;
      penable_q <= test_intest || apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    paddr_q <= test_intest ? '1 : apb_paddr;
    pwrite_q <= test_intest || apb_pwrite;
    pwdata_q <= test_intest ? '1 : apb_pwdata;
    pstrb_q <= test_intest ? '1 : apb_pstrb;
  end

  // Start a transfer on its setup phase, or on an access phase whose setup fell in the reset release.
  // answered_q marks the access phase that was completed in the last cycle.
  assign access = psel_q && !apb_pready_q && !(penable_q && answered_q);
  assign word = paddr_q[11:2];
  assign aligned = paddr_q[1:0] == 2'd0;
  assign counter_word = word >= BYTES_WORD && word <= CYCLES_WORD;
  assign ctrl_value_ok = pwdata_q[7:0] != 8'd0 && pwdata_q[7:0] <= 8'd32 && !reserved_set;

  // Refuse a write that sets a reserved bit in a strobed byte
  assign reserved_set = |(pwdata_q[31:8] & {{8{pstrb_q[3]}}, {8{pstrb_q[2]}}, {8{pstrb_q[1]}}});
  assign ctrl_write = access && pwrite_q && aligned && word == CTRL_WORD && pstrb_q[0];
  assign snapshot_write = access && pwrite_q && aligned && word == SNAPSHOT_WORD && pstrb_q[0] && pwdata_q[0];

  // Answer a counter read with an error while a snapshot is pending, because the
  // snapshot registers may then be changing on clk.
  always_comb begin
    read_data = 32'd0;
    read_error = 1'b0;
    if (!aligned) begin
      read_error = 1'b1;
    end else if (counter_word && snap_pending) begin
      read_error = 1'b1;
    end else begin
      case (word)
        ID_WORD:        read_data = ID_VALUE;
        CTRL_WORD:      read_data = {26'd0, ctrl_q};
        STATUS_WORD:    read_data = {29'd0, snap_pending, idle_sync, cfg_pending};
        SNAPSHOT_WORD:  read_data = 32'd0;
        BYTES_WORD:     read_data = snap_valid ? bytes_snapshot : 32'd0;
        SEQUENCES_WORD: read_data = snap_valid ? sequences_snapshot : 32'd0;
        FRAMES_WORD:    read_data = snap_valid ? frames_snapshot : 32'd0;
        BAD_SLOTS_WORD: read_data = snap_valid ? bad_slots_snapshot : 32'd0;
        CLIPPED_WORD:   read_data = snap_valid ? clipped_snapshot : 32'd0;
        CYCLES_WORD:    read_data = snap_valid ? cycles_snapshot : 32'd0;
        default:        read_error = 1'b1;
      endcase
    end
  end

  always_comb begin
    write_error = 1'b1;
    if (aligned && word == CTRL_WORD) begin
      write_error = (pstrb_q[0] || reserved_set) && !ctrl_value_ok;
    end else if (aligned && word == SNAPSHOT_WORD) begin
      write_error = 1'b0;
    end
  end

  // answer one cycle after the setup phase
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      answered_q <= 1'b0;
    end else begin
      answered_q <= apb_pready_q;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_pready_q <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready_q <= access;
      apb_pslverr <= access && (pwrite_q ? write_error : read_error);
      if (access) begin
        apb_prdata <= pwrite_q ? 32'd0 : read_data;
      end
    end
  end

  lzp_sync u_idle_sync (
    .clk   (pclk),
    .rst_n (crossing_rst_n),
    .d     (idle),
    .q     (idle_sync)
  );

  // send CTRL to the core
  lzp_sync u_cfg_wanted_sync (
    .clk   (pclk),
    .rst_n (crossing_rst_n),
    .d     (cfg_wanted),
    .q     (cfg_wanted_sync)
  );

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      ctrl_q <= DEFAULT_SEGMENTS;
      transfer_q <= DEFAULT_SEGMENTS;
      resend <= 1'b1;
      cfg_req <= 1'b0;
    end else begin
      if ((resend || cfg_wanted_sync) && !cfg_pending) begin
        transfer_q <= ctrl_q;
        cfg_req <= !cfg_req;
        resend <= 1'b0;
      end
      if (ctrl_write && ctrl_value_ok) begin
        ctrl_q <= pwdata_q[5:0];
        resend <= 1'b1;
      end
    end
  end

  lzp_sync u_cfg_ack_sync (
    .clk   (pclk),
    .rst_n (crossing_rst_n),
    .d     (cfg_seen),
    .q     (cfg_ack)
  );

  assign cfg_pending = cfg_req ^ cfg_ack;

  // request a snapshot
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      snap_req <= 1'b0;
      snap_valid <= 1'b0;
    end else if (snapshot_write && !snap_pending) begin
      snap_req <= !snap_req;
      snap_valid <= 1'b1;
    end
  end

  lzp_sync u_snap_ack_sync (
    .clk   (pclk),
    .rst_n (crossing_rst_n),
    .d     (snap_seen),
    .q     (snap_ack)
  );

  assign snap_pending = snap_req ^ snap_ack;

  // Reset the request synchronizers and their echoes on clk with the core's own
  // reset. A reset of either side alone then shows at most one extra transfer,
  // which carries the current CTRL or a fresh snapshot.
  lzp_sync u_cfg_sync (
    .clk   (clk),
    .rst_n (core_crossing_rst_n),
    .d     (cfg_req),
    .q     (cfg_level)
  );

  lzp_sync #(
    .STAGES (1)
  ) u_cfg_seen (
    .clk   (clk),
    .rst_n (core_crossing_rst_n),
    .d     (cfg_take ? cfg_level : cfg_seen),
    .q     (cfg_seen)
  );

  lzp_sync u_snap_sync (
    .clk   (clk),
    .rst_n (core_crossing_rst_n),
    .d     (snap_req),
    .q     (snap_level)
  );

  lzp_sync #(
    .STAGES (1)
  ) u_snap_seen (
    .clk   (clk),
    .rst_n (core_crossing_rst_n),
    .d     (snap_level),
    .q     (snap_seen)
  );

  // apply the configuration while idle
  assign cfg_take = (cfg_level ^ cfg_seen) && idle && rst_n;

  // Ask for CTRL after every core reset. A flag is used in place of the reset
  // itself because a core reset can be shorter than a pclk cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_block_segments <= DEFAULT_SEGMENTS;
      cfg_wanted <= 1'b1;
    end else if (cfg_take) begin
      cfg_block_segments <= transfer_q;
      cfg_wanted <= 1'b0;
    end
  end

  // register the counter inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_count_q <= 4'd0;
      seq_sent_q <= 1'b0;
      frame_sent_q <= 1'b0;
      bad_slots_q <= 3'd0;
      clipped_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      byte_count_q <= byte_count;
      seq_sent_q <= seq_sent;
      frame_sent_q <= frame_sent;
      bad_slots_q <= bad_slots;
      clipped_q <= clipped;
      busy_q <= !idle;
    end
  end

  // count events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bytes_count <= 32'd0;
      sequences_count <= 32'd0;
      frames_count <= 32'd0;
      bad_slots_count <= 32'd0;
      clipped_count <= 32'd0;
      cycles_count <= 32'd0;
    end else begin
      bytes_count <= bytes_count + 32'(byte_count_q);
      sequences_count <= sequences_count + 32'(seq_sent_q);
      frames_count <= frames_count + 32'(frame_sent_q);
      bad_slots_count <= bad_slots_count + 32'(bad_slots_q);
      clipped_count <= clipped_count + 32'(clipped_q);
      cycles_count <= cycles_count + 32'(busy_q);
    end
  end

  // copy the counters on request
  assign snap_load = snap_level ^ snap_seen;

  lzp_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snap_load),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    bytes_snapshot <= bytes_count;
    sequences_snapshot <= sequences_count;
    frames_snapshot <= frames_count;
    bad_slots_snapshot <= bad_slots_count;
    clipped_snapshot <= clipped_count;
    cycles_snapshot <= cycles_count;
  end

  logic unused_pwdata;

  assign unused_pwdata = ^{pwdata_q[31:8], pstrb_q[3:1]};

endmodule
