// Lockstep of two releases

`timescale 1ns/1ps
`default_nettype none

module lockstep_tb;

  localparam int MAX_BYTES = 1 << 17;
  localparam int MAX_FRAMES = 256;
  localparam int MAX_BEATS = 1 << 16;
  localparam int STALL_LIMIT = 20000;
  localparam real WATCHDOG_NS = 3.0e6;

  localparam int CORE_CLOCK = 0;
  localparam int APB_CLOCK = 1;
  localparam int TAP_CLOCK = 2;

  // Register map and TAP codes
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_SNAPSHOT = 12'h00C;
  localparam logic [11:0] REG_BYTES = 12'h010;
  localparam logic [11:0] REG_SEQUENCES = 12'h014;
  localparam logic [11:0] REG_FRAMES = 12'h018;
  localparam logic [11:0] REG_BAD_SLOTS = 12'h01C;
  localparam logic [11:0] REG_CLIPPED = 12'h020;
  localparam logic [11:0] REG_CYCLES = 12'h024;
  localparam logic [3:0] IR_IDCODE = 4'b0001;

  // Inputs, common to both designs
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;
  logic [63:0] s_byte_tdata = '0;
  logic [7:0] s_byte_tkeep = '0;
  logic s_byte_tlast = 1'b0;
  logic s_byte_tvalid = 1'b0;
  logic [127:0] s_cand_data = '0;
  logic s_cand_valid = 1'b0;
  logic m_seq_tready = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic [15:0] scan_in = '0;
  logic scan_bnd_in = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic test_intest = 1'b0;

  // Run state
  string case_name = "";
  string case_dir = "";
  int unsigned seed = 1;
  longint cycle = 0;
  longint compared = 0;
  bit failed = 1'b0;
  bit done = 1'b0;

  // Version bits on the buses, which differ between the releases by design
  bit prdata_version = 1'b0;
  bit tdo_version = 1'b0;

  // Reset windows, in which equal unknown bits are accepted
  bit clk_before_reset = 1'b1;
  bit pclk_before_reset = 1'b1;
  bit tck_before_reset = 1'b1;

  // Compares that accepted equal unknown bits on idle m_seq_tdata
  longint idle_unknown = 0;
  longint idle_unknown_last = 0;

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("fail: [%0t] cycle %0d: %s", $realtime, cycle, message);
    $display("result: FAIL case %s after %0d cycles", case_name, compared);
    $finish;
  endfunction

  function automatic void note(string message);
    if (!failed)
      $display("note: [%0t] %s", $realtime, message);
  endfunction

  // Ports of both designs, and compare_ports() over every output
  `include "lockstep_ports.svh"

  function automatic int port_domain(string name);
    if (name.len() > 4 && name.substr(0, 3) == "apb_")
      return APB_CLOCK;
    if (name.len() > 4 && name.substr(0, 3) == "tap_")
      return TAP_CLOCK;
    return CORE_CLOCK;
  endfunction

  function automatic logic [63:0] port_mask(string name);
    if (name == "apb_prdata" && prdata_version)
      return 64'hF;
    if (name == "tap_tdo" && tdo_version)
      return 64'h1;
    return 64'h0;
  endfunction

  function automatic bit port_before_reset(int domain);
    case (domain)
      APB_CLOCK: return pclk_before_reset;
      TAP_CLOCK: return tck_before_reset;
      default: return clk_before_reset;
    endcase
  endfunction

  // Print a port's value in hex at its own width
  function automatic string port_text(int width, logic [63:0] value);
    string text = "";
    for (int digit = (width + 3) / 4 - 1; digit >= 0; digit--)
      text = {text, $sformatf("%h", value[4*digit +: 4])};
    return $sformatf("%0d'h%s", width, text);
  endfunction

  string edge_names [3] = '{"clk", "pclk", "tck"};

  // Compare one output at an edge of clock, unless it belongs to another clock
  function automatic void check_port(string name, int width, logic [63:0] reference_value, logic [63:0] design_value,
                                     int clock, bit rising);
    int domain = port_domain(name);
    logic [63:0] mask = port_mask(name);
    logic [63:0] reference_seen = reference_value & ~mask;
    logic [63:0] design_seen = design_value & ~mask;
    bit differ;
    bit idle_data;
    if (failed || (clock != CORE_CLOCK && clock != domain))
      return;

    // Accept equal unknown bits on m_seq_tdata while tvalid is low in both, because release 1.1 loads
    // the output slice from its unreset buffer whenever the slice is empty
    idle_data = name == "m_seq_tdata" && ref_m_seq_tvalid === 1'b0 && dut_m_seq_tvalid === 1'b0;
    if (port_before_reset(domain) || idle_data) begin
      differ = reference_seen !== design_seen;
      if (!differ && idle_data && !port_before_reset(domain) && $isunknown(reference_seen)) begin
        idle_unknown++;
        idle_unknown_last = cycle;
      end
    end else begin
      differ = $isunknown(reference_seen) || $isunknown(design_seen) || reference_seen != design_seen;
    end
    if (differ) begin
      $display("fail: [%0t] cycle %0d, %s %s edge: %s differs%s", $realtime, cycle, edge_names[clock],
               rising ? "rising" : "falling", name, mask != 0 ? " outside the version bits" : "");
      $display("fail:   reference %s", port_text(width, reference_value));
      $display("fail:   design    %s", port_text(width, design_value));
      fail($sformatf("first mismatch on %s", name));
    end
  endfunction

  // Clocks, with the phases of the project's bench
  initial begin
    #0.313;
    forever #0.588 clk = !clk;
  end

  initial begin
    #1.717;
    forever #5.0 pclk = !pclk;
  end

  initial begin
    #3.141;
    forever #20.0 tck = !tck;
  end

  // Compare at both edges of every clock, before the edge takes effect
  always @(posedge clk) begin
    compare_ports(CORE_CLOCK, 1'b1);
    if (!failed)
      compared++;
    cycle <= cycle + 1;
  end

  always @(negedge clk)
    compare_ports(CORE_CLOCK, 1'b0);

  always @(posedge pclk)
    compare_ports(APB_CLOCK, 1'b1);

  always @(negedge pclk)
    compare_ports(APB_CLOCK, 1'b0);

  always @(posedge tck)
    compare_ports(TAP_CLOCK, 1'b1);

  always @(negedge tck)
    compare_ports(TAP_CLOCK, 1'b0);

  always @(posedge rst_n)
    clk_before_reset <= 1'b0;

  always @(posedge presetn)
    pclk_before_reset <= 1'b0;

  always @(posedge trst_n)
    tck_before_reset <= 1'b0;

  // Mark prdata as holding the ID from the edge that loads it until the next load. prdata loads
  // exactly where pready rises, so the mark follows the reference's pready.
  always @(posedge ref_apb_pready)
    prdata_version = apb_psel && !apb_pwrite && apb_paddr == REG_ID;

  always @(negedge presetn)
    prdata_version = 1'b0;

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
  end

  // Case vectors, with a marker bit above the data to catch short files
  logic [31:0] meta [0:7];
  logic [31:0] frame_len [0:MAX_FRAMES-1];
  logic [31:0] seq_index [0:MAX_FRAMES];
  logic [8:0] case_bytes [0:MAX_BYTES-1];
  logic [128:0] case_cands [0:MAX_BYTES-1];
  logic [65:0] case_beats [0:MAX_BEATS-1];
  int frame_base [0:MAX_FRAMES];
  int case_frames = 0;
  int case_total = 0;
  int case_beat_total = 0;
  int case_block_segments = 32;

  function automatic void require_file(string path);
    int fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
    else
      $fclose(fd);
  endfunction

  task automatic load_case();
    int sum = 0;
    string names [6] = '{"meta.hex", "frames.hex", "bytes.hex", "cands.hex", "seqs.hex", "seqidx.hex"};
    foreach (names[i])
      require_file({case_dir, "/", names[i]});
    if (failed)
      return;

    // Fill with markers, then read
    for (int i = 0; i < 8; i++)
      meta[i] = '1;
    for (int i = 0; i < MAX_FRAMES; i++)
      frame_len[i] = '1;
    for (int i = 0; i <= MAX_FRAMES; i++)
      seq_index[i] = '1;
    for (int i = 0; i < MAX_BYTES; i++) begin
      case_bytes[i] = 9'h100;
      case_cands[i] = {1'b1, 128'h0};
    end
    for (int i = 0; i < MAX_BEATS; i++)
      case_beats[i] = {1'b1, 65'h0};
    $readmemh({case_dir, "/meta.hex"}, meta);
    case_frames = int'(meta[0]);
    case_total = int'(meta[1]);
    case_beat_total = int'(meta[2]);
    case_block_segments = int'(meta[3]);
    if (meta[6] === '1)
      fail("meta.hex is short");
    if (case_frames < 1 || case_frames > MAX_FRAMES || case_total < 1 || case_total > MAX_BYTES ||
        case_beat_total < 1 || case_beat_total > MAX_BEATS || case_block_segments < 1 || case_block_segments > 32)
      fail($sformatf("meta out of range (frames %0d, bytes %0d, beats %0d, block segments %0d)",
                     case_frames, case_total, case_beat_total, case_block_segments));
    if (failed)
      return;
    $readmemh({case_dir, "/frames.hex"}, frame_len);
    $readmemh({case_dir, "/seqidx.hex"}, seq_index);
    $readmemh({case_dir, "/bytes.hex"}, case_bytes);
    $readmemh({case_dir, "/cands.hex"}, case_cands);
    $readmemh({case_dir, "/seqs.hex"}, case_beats);

    // Check the sizes against meta
    for (int f = 0; f < case_frames; f++) begin
      frame_base[f] = sum;
      if (frame_len[f] === '1 || frame_len[f] == 0)
        fail($sformatf("frame %0d has no length", f));
      sum += int'(frame_len[f]);
    end
    frame_base[case_frames] = sum;
    if (sum != case_total)
      fail($sformatf("frame lengths add to %0d, meta says %0d", sum, case_total));
    if (seq_index[0] != 0 || seq_index[case_frames] != case_beat_total)
      fail("seqidx.hex disagrees with meta");
    for (int i = 0; i < case_total; i++)
      if (case_bytes[i][8] || case_cands[i][128])
        fail($sformatf("bytes.hex or cands.hex ends at %0d of %0d", i, case_total));
    for (int i = 0; i < case_beat_total; i++)
      if (case_beats[i][65])
        fail($sformatf("seqs.hex ends at %0d of %0d", i, case_beat_total));
    note($sformatf("case %s: %0d frames, %0d bytes, %0d beats, BLOCK_SEGMENTS %0d", case_name, case_frames,
                   case_total, case_beat_total, case_block_segments));
  endtask

  // Random streams, one per port
  logic [31:0] byte_rng = 32'h1;
  logic [31:0] cand_rng = 32'h2;
  logic [31:0] seq_rng = 32'h3;

  function automatic logic [31:0] next_random(ref logic [31:0] state);
    logic [31:0] x = state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    state = x;
    return x;
  endfunction

  // Byte stream, handshaking with the reference
  bit byte_run = 1'b0;
  bit byte_throttle = 1'b0;
  bit byte_random_width = 1'b0;
  bit byte_empty_tail = 1'b0;
  int byte_next = 0;
  int byte_frame = 0;
  int byte_count = 0;
  bit byte_tail_due = 1'b0;
  int byte_accepted = 0;
  int byte_pause_index = -1;
  int byte_pause_cycles = 0;
  int byte_pause_left = 0;
  int byte_gap = 0;

  // Build the beat at byte_next, with junk in the empty lanes
  function automatic void byte_beat(output logic [63:0] data, output logic [7:0] keep, output logic last);
    int frame_end = frame_base[byte_frame + 1];
    int width = 0;
    data = {next_random(byte_rng), next_random(byte_rng)};
    last = 1'b1;
    if (!byte_tail_due) begin
      width = frame_end - byte_next;
      if (width > 8)
        width = 8;
      if (byte_random_width)
        width = 1 + int'(next_random(byte_rng) % width);
      if (byte_pause_index >= byte_next && byte_pause_index < byte_next + width)
        width = byte_pause_index - byte_next + 1;
      for (int k = 0; k < width; k++)
        data[8*k +: 8] = case_bytes[byte_next + k][7:0];
      last = byte_next + width == frame_end && !(byte_empty_tail && frame_len[byte_frame] % 8 == 0);
    end
    keep = 8'((1 << width) - 1);
    byte_count = width;
  endfunction

  always @(posedge clk) begin
    logic [63:0] data;
    logic [7:0] keep;
    logic last;
    if (!rst_n) begin
      s_byte_tvalid <= 1'b0;
    end else begin

      // Take the accepted beat
      if (s_byte_tvalid && ref_s_byte_tready) begin
        if (byte_pause_index >= byte_next && byte_pause_index < byte_next + byte_count)
          byte_pause_left = byte_pause_cycles + 1;
        byte_accepted += byte_count;
        byte_next += byte_count;
        if (s_byte_tlast) begin
          byte_frame++;
          byte_tail_due = 1'b0;
        end else if (byte_next == frame_base[byte_frame + 1]) begin
          byte_tail_due = 1'b1;
        end
      end

      // Offer the next beat
      if (byte_pause_left > 0)
        byte_pause_left--;
      if (byte_gap > 0)
        byte_gap--;
      if (!s_byte_tvalid || ref_s_byte_tready) begin
        if (byte_throttle && byte_gap == 0 && next_random(byte_rng) % 5 == 0)
          byte_gap = (next_random(byte_rng) % 16 == 0) ? int'(next_random(byte_rng) % 60) : int'(next_random(byte_rng) % 4);
        if (byte_run && byte_frame < case_frames && byte_pause_left == 0 && byte_gap == 0) begin
          byte_beat(data, keep, last);
          s_byte_tdata <= data;
          s_byte_tkeep <= keep;
          s_byte_tlast <= last;
          s_byte_tvalid <= 1'b1;
        end else begin
          s_byte_tvalid <= 1'b0;
          s_byte_tdata <= {next_random(byte_rng), next_random(byte_rng)};
        end
      end
    end
  end

  // Candidate stream
  bit cand_run = 1'b0;
  bit cand_throttle = 1'b0;
  int cand_next = 0;
  int cand_gap = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      s_cand_valid <= 1'b0;
    end else begin
      if (s_cand_valid && ref_s_cand_ready)
        cand_next++;
      if (cand_gap > 0)
        cand_gap--;
      if (!s_cand_valid || ref_s_cand_ready) begin
        if (cand_throttle && cand_gap == 0 && next_random(cand_rng) % 4 == 0)
          cand_gap = (next_random(cand_rng) % 16 == 0) ? int'(next_random(cand_rng) % 80) : int'(next_random(cand_rng) % 4);
        if (cand_run && cand_next < case_total && cand_gap == 0) begin
          s_cand_data <= case_cands[cand_next][127:0];
          s_cand_valid <= 1'b1;
        end else begin
          s_cand_data <= {4{next_random(cand_rng)}};
          s_cand_valid <= 1'b0;
        end
      end
    end
  end

  // Sequence sink, counting each design's beats and checking the reference's against the case
  bit seq_throttle = 1'b0;
  int seq_gap = 0;
  int ref_beats = 0;
  int dut_beats = 0;

  always @(posedge clk) begin
    if (rst_n && !failed) begin
      if (ref_m_seq_tvalid === 1'b1 && m_seq_tready) begin
        if (ref_beats >= case_beat_total)
          fail($sformatf("reference beat %0d is beyond the %0d expected", ref_beats, case_beat_total));
        else if ({1'b0, ref_m_seq_tlast, ref_m_seq_tdata} !== case_beats[ref_beats])
          fail($sformatf("reference beat %0d is %017h, the case has %017h", ref_beats,
                         {ref_m_seq_tlast, ref_m_seq_tdata}, case_beats[ref_beats][64:0]));
        ref_beats++;
      end
      if (dut_m_seq_tvalid === 1'b1 && m_seq_tready)
        dut_beats++;
    end

    // Choose tready for the next cycle
    if (seq_gap > 0)
      seq_gap--;
    if (seq_throttle && seq_gap == 0 && next_random(seq_rng) % 4 == 0)
      seq_gap = (next_random(seq_rng) % 16 == 0) ? int'(next_random(seq_rng) % 100) : int'(next_random(seq_rng) % 4);
    m_seq_tready <= seq_gap == 0;
  end

  // APB master, driving at the falling edge of pclk, with one wait state from the reference
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(negedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? wdata : 32'hDEAD_BEEF;
    apb_pstrb <= write ? 4'hF : 4'h0;
    @(negedge pclk);
    apb_penable <= 1'b1;
    for (int i = 0; ; i++) begin
      @(negedge pclk);
      if (ref_apb_pready === 1'b1)
        break;
      if (i > 20) begin
        fail($sformatf("no pready for the APB %s of %03h", write ? "write" : "read", address));
        return;
      end
    end
    rdata = ref_apb_prdata;
    error = ref_apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0)
      fail($sformatf("APB read of %03h answered pslverr %b", address, error));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      fail($sformatf("APB write of %08h to %03h answered pslverr %b", data, address, error));
  endtask

  task automatic wait_status_clear(int bit_index);
    logic [31:0] status;
    for (int i = 0; i < 400 && !failed; i++) begin
      apb_read(REG_STATUS, status);
      if (status[bit_index] === 1'b0)
        return;
    end
    fail($sformatf("STATUS bit %0d still set after 400 reads", bit_index));
  endtask

  task automatic read_id(string label);
    logic [31:0] id;
    apb_read(REG_ID, id);
    note($sformatf("ID %s reads %08h in the reference, %08h in the design", label, id, dut_apb_prdata));
  endtask

  // Snapshot the counters and read them, checking the reference's against the case at the end
  task automatic read_counters(bit at_end);
    logic [11:0] counters [6] = '{REG_BYTES, REG_SEQUENCES, REG_FRAMES, REG_BAD_SLOTS, REG_CLIPPED, REG_CYCLES};
    logic [31:0] expected [5];
    logic [31:0] values [6];
    expected = '{case_total, case_beat_total, case_frames, meta[4], meta[5]};
    apb_write(REG_SNAPSHOT, 32'h1);
    wait_status_clear(2);
    foreach (counters[i]) begin
      apb_read(counters[i], values[i]);
      if (at_end && i < 5 && values[i] !== expected[i])
        fail($sformatf("counter %03h reads %0d in the reference, the case gives %0d", counters[i], values[i],
                       expected[i]));
    end
    note($sformatf("counters%s: bytes %0d, sequences %0d, frames %0d, bad slots %0d, clipped %0d, cycles %0d",
                   at_end ? " at the end" : "", values[0], values[1], values[2], values[3], values[4], values[5]));
  endtask

  // TAP master, changing TMS and TDI at the falling edge of tck. tdo_version is set for a step whose
  // bit is an IDCODE version bit, from the falling edge that puts the bit on tdo to the next one.
  task automatic tap_step(input bit tms, input bit tdi, input bit version, output logic [1:0] tdo);
    @(negedge tck);
    tap_tms <= tms;
    tap_tdi <= tdi;
    tdo_version <= version;
    @(posedge tck);
    tdo = {dut_tap_tdo, ref_tap_tdo};
  endtask

  task automatic tap_move(input bit tms);
    logic [1:0] unused;
    tap_step(tms, 1'b0, 1'b0, unused);
  endtask

  task automatic read_idcode(string label);
    logic [31:0] code [2];
    logic [1:0] tdo;

    // Reach Run-Test/Idle, load IDCODE, then scan its 32 bits
    repeat (5)
      tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, IR_IDCODE[i], 1'b0, tdo);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, i >= 28, tdo);
      code[0][i] = tdo[0];
      code[1][i] = tdo[1];
    end
    tap_move(1'b1);
    tap_move(1'b0);
    note($sformatf("IDCODE %s reads %08h in the reference, %08h in the design", label, code[0], code[1]));
  endtask

  // Resets, released away from the clock edges
  task automatic reset_all();
    fork
      begin
        rst_n <= 1'b0;
        repeat (11) @(posedge clk);
        #0.43;
        rst_n <= 1'b1;
        repeat (4) @(posedge clk);
      end
      begin
        presetn <= 1'b0;
        repeat (4) @(posedge pclk);
        #3.3;
        presetn <= 1'b1;
        repeat (5) @(posedge pclk);
      end
      begin
        trst_n <= 1'b0;
        tap_tms <= 1'b1;
        repeat (2) @(posedge tck);
        #7.1;
        trst_n <= 1'b1;
        @(posedge tck);
      end
    join
  endtask

  // Traffic settings of each case, after the project's bench
  function automatic void choose_traffic();
    if (meta[6][0] || case_name == "stalls" || case_name == "small") begin
      byte_throttle = 1'b1;
      cand_throttle = 1'b1;
      seq_throttle = 1'b1;
    end
    if (case_name == "stalls" || case_name == "history")
      byte_random_width = 1'b1;
    if (case_name == "edges")
      byte_empty_tail = 1'b1;
    if (case_name == "malformed") begin
      for (int f = 0; f < case_frames; f++)
        if (frame_len[f] == 100 && byte_pause_index < 0)
          byte_pause_index = frame_base[f] + 74;
      if (byte_pause_index < 0)
        fail("the malformed case has no 100-byte frame");
      byte_pause_cycles = 2000;
    end
    note($sformatf("traffic: throttle %0d, random width %0d, empty tail %0d, pause at byte %0d, seed %0d",
                   byte_throttle, byte_random_width, byte_empty_tail, byte_pause_index, seed));
  endfunction

  // Wait until both designs have sent every beat and all input was taken
  task automatic wait_output();
    int idle = 0;
    int progress = -1;
    longint last_report = 0;
    while (!failed && (ref_beats < case_beat_total || dut_beats < case_beat_total ||
                       byte_frame < case_frames || cand_next < case_total)) begin
      @(posedge clk);
      if (byte_accepted + cand_next + ref_beats + dut_beats != progress) begin
        progress = byte_accepted + cand_next + ref_beats + dut_beats;
        idle = 0;
      end else if (++idle > STALL_LIMIT) begin
        fail($sformatf("no progress for %0d cycles: %0d of %0d bytes and %0d candidates taken, %0d and %0d of %0d beats out",
                       STALL_LIMIT, byte_accepted, case_total, cand_next, ref_beats, dut_beats, case_beat_total));
      end
      if (cycle - last_report >= 50000) begin
        last_report = cycle;
        note($sformatf("cycle %0d: %0d of %0d bytes in, %0d of %0d beats out", cycle, byte_accepted, case_total,
                       ref_beats, case_beat_total));
      end
    end
  endtask

  // Poll STATUS now and then while the case runs
  task automatic poll_status();
    logic [31:0] status;
    for (int wait_cycles = 0; !failed && !done; wait_cycles++) begin
      @(posedge clk);
      if (wait_cycles % 1500 == 1499)
        apb_read(REG_STATUS, status);
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("case=%s", case_name) || !$value$plusargs("case_dir=%s", case_dir))
      fail("+case and +case_dir are required");
    void'($value$plusargs("seed=%d", seed));
    byte_rng = 32'h9E37_79B9 ^ seed;
    cand_rng = 32'h85EB_CA6B ^ (seed << 7);
    seq_rng = 32'hC2B2_AE35 ^ (seed << 13);
    byte_rng |= 32'(byte_rng == 0);
    cand_rng |= 32'(cand_rng == 0);
    seq_rng |= 32'(seq_rng == 0);
    load_case();
    choose_traffic();

    reset_all();
    note("resets released");

    // Configure, then parse the case with a snapshot half way and the IDCODE read during traffic
    read_id("after reset");
    apb_write(REG_CTRL, case_block_segments);
    begin
      logic [31:0] ctrl;
      apb_read(REG_CTRL, ctrl);
      if (ctrl !== case_block_segments)
        fail($sformatf("CTRL reads %08h, expected %0d", ctrl, case_block_segments));
    end
    wait_status_clear(0);
    note($sformatf("BLOCK_SEGMENTS %0d configured", case_block_segments));

    @(negedge clk);
    byte_run = 1'b1;
    cand_run = 1'b1;
    fork
      begin
        wait_output();
        done = 1'b1;
        note($sformatf("cycle %0d: all %0d beats out of both designs", cycle, case_beat_total));
      end
      read_idcode("during traffic");
      begin
        while (!failed && !done && byte_accepted < case_total / 2)
          @(posedge clk);
        if (!done)
          read_counters(1'b0);
        poll_status();
      end
    join
    byte_run = 1'b0;
    cand_run = 1'b0;

    // Read the counters, the ID and IDCODE again, and let the designs idle
    read_counters(1'b1);
    read_id("at the end");
    read_idcode("at the end");
    repeat (200) @(posedge clk);

    if (ref_beats != case_beat_total || dut_beats != case_beat_total)
      fail($sformatf("%0d beats from the reference and %0d from the design, the case has %0d", ref_beats,
                     dut_beats, case_beat_total));
    if (!failed) begin
      note($sformatf("%0d compares of m_seq_tdata found equal unknown bits with tvalid low, the last in cycle %0d",
                     idle_unknown, idle_unknown_last));
      $display("result: PASS case %s: %0d cycles compared, %0d sequence beats from the reference, %0d from the design",
               case_name, compared, ref_beats, dut_beats);
    end
    $finish;
  end

endmodule

`default_nettype wire
