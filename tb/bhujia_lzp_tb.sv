// Bhujia-LZP top-level testbench

`timescale 1ns/1ps

module bhujia_lzp_tb;

  localparam int MAX_BYTES = 1 << 17;
  localparam int MAX_FRAMES = 256;
  localparam int MAX_BEATS = 1 << 16;
  localparam int SEGMENT_BYTES = 4096;
  localparam int STALL_LIMIT = 20000;
  localparam real WATCHDOG_NS = 3.0e6;

  `include "lzp_drivers.svh"

  // Clock control
  real clk_period = 1.176;
  bit clk_run = 1'b1;

  bhujia_lzp dut (.*);

  // Run state
  string test_name = "";
  string case_name = "";
  int unsigned seed = 1;
  longint cycle = 0;
  bit judge_clk = 1'b0;
  bit judge_pclk = 1'b0;
  bit judge_tck = 1'b0;
  int core_resets = 0;
  longint release_cycle = 0;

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

  // Random streams, one per port so that each is repeatable on its own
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

  bit failed = 1'b0;

  // Report once and let callers return, because the time step still completes after $finish
  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("[%0t] cycle %0d: %s", $time, cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void note(string message);
    if (!failed)
      $display("[%0t] %s", $time, message);
  endfunction

  // Clock generators with unrelated phases
  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.176;
    half = clk_period / 2.0;
    #0.313;
    forever begin
      #(half);
      if (clk_run || clk)
        clk = !clk;
    end
  end

  initial begin
    #1.717;
    forever #5.0 pclk = !pclk;
  end

  initial begin
    #3.141;
    forever #20.0 tck = !tck;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge rst_n)
    core_resets++;

  always @(posedge rst_n)
    release_cycle = cycle;

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
  end

  // Case loading

  function automatic void require_file(string path);
    int fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(fd);
  endfunction

  task automatic load_case(string name);
    string dir = {"tests/cases/", name, "/"};
    int sum = 0;
    require_file({dir, "meta.hex"});
    require_file({dir, "frames.hex"});
    require_file({dir, "bytes.hex"});
    require_file({dir, "cands.hex"});
    require_file({dir, "seqs.hex"});
    require_file({dir, "seqidx.hex"});
    if (failed)
      return;

    for (int i = 0; i < 8; i++)
      meta[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < MAX_FRAMES; i++)
      frame_len[i] = 32'hFFFF_FFFF;
    for (int i = 0; i <= MAX_FRAMES; i++)
      seq_index[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < MAX_BYTES; i++) begin
      case_bytes[i] = 9'h100;
      case_cands[i] = {1'b1, 128'h0};
    end
    for (int i = 0; i < MAX_BEATS; i++)
      case_beats[i] = {1'b1, 65'h0};

    $readmemh({dir, "meta.hex"}, meta);
    case_frames = int'(meta[0]);
    case_total = int'(meta[1]);
    case_beat_total = int'(meta[2]);
    case_block_segments = int'(meta[3]);
    if (meta[6] === 32'hFFFF_FFFF)
      fail($sformatf("case %s: meta.hex is short", name));
    if (case_frames < 1 || case_frames > MAX_FRAMES || case_total < 1 || case_total > MAX_BYTES ||
        case_beat_total < 1 || case_beat_total > MAX_BEATS || case_block_segments < 1 || case_block_segments > 32)
      fail($sformatf("case %s: meta out of range (frames %0d, bytes %0d, beats %0d, block segments %0d)",
                     name, case_frames, case_total, case_beat_total, case_block_segments));
    if (failed)
      return;

    $readmemh({dir, "frames.hex"}, frame_len);
    $readmemh({dir, "seqidx.hex"}, seq_index);
    $readmemh({dir, "bytes.hex"}, case_bytes);
    $readmemh({dir, "cands.hex"}, case_cands);
    $readmemh({dir, "seqs.hex"}, case_beats);

    // Check sizes against meta
    for (int f = 0; f < case_frames; f++) begin
      frame_base[f] = sum;
      if (frame_len[f] === 32'hFFFF_FFFF || frame_len[f] == 0)
        fail($sformatf("case %s: frame %0d has no length", name, f));
      sum += int'(frame_len[f]);
    end
    frame_base[case_frames] = sum;
    if (sum != case_total)
      fail($sformatf("case %s: frame lengths add to %0d, meta says %0d", name, sum, case_total));
    if (seq_index[0] != 0 || seq_index[case_frames] != case_beat_total)
      fail($sformatf("case %s: seqidx.hex disagrees with meta", name));
    for (int i = 0; i < case_total; i++)
      if (case_bytes[i][8] || case_cands[i][128])
        fail($sformatf("case %s: bytes.hex or cands.hex ends at %0d of %0d", name, i, case_total));
    for (int i = 0; i < case_beat_total; i++)
      if (case_beats[i][65])
        fail($sformatf("case %s: seqs.hex ends at %0d of %0d", name, i, case_beat_total));
    if (case_total < MAX_BYTES && !case_bytes[case_total][8])
      fail($sformatf("case %s: bytes.hex is longer than %0d bytes", name, case_total));
    if (case_beat_total < MAX_BEATS && !case_beats[case_beat_total][65])
      fail($sformatf("case %s: seqs.hex is longer than %0d beats", name, case_beat_total));

    case_name = name;
    note($sformatf("case %s: %0d frames, %0d bytes, %0d beats, BLOCK_SEGMENTS %0d, bad slots %0d, clipped %0d, flags %0h",
                   name, case_frames, case_total, case_beat_total, case_block_segments, meta[4], meta[5], meta[6]));
  endtask

  // Byte stream

  bit byte_run = 1'b0;
  bit byte_throttle = 1'b0;
  bit byte_random_width = 1'b0;
  bit byte_empty_tail = 1'b0;
  int byte_next = 0;
  int byte_frame = 0;
  int byte_end_frame = 0;
  int byte_count = 0;
  bit byte_tail_due = 1'b0;
  int byte_accepted = 0;
  longint byte_first_cycle = -1;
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
      if (s_byte_tvalid && s_byte_tready) begin
        if (byte_first_cycle < 0)
          byte_first_cycle = cycle;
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
      if (!s_byte_tvalid || s_byte_tready) begin
        if (byte_throttle && byte_gap == 0 && next_random(byte_rng) % 5 == 0)
          byte_gap = (next_random(byte_rng) % 16 == 0) ? int'(next_random(byte_rng) % 60) : int'(next_random(byte_rng) % 4);
        if (byte_run && byte_frame < byte_end_frame && byte_pause_left == 0 && byte_gap == 0) begin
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
  int cand_end = 0;
  int cand_accepted = 0;
  int cand_gap = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      s_cand_valid <= 1'b0;
    end else begin
      if (s_cand_valid && s_cand_ready) begin
        cand_next++;
        cand_accepted++;
      end
      if (cand_gap > 0)
        cand_gap--;
      if (!s_cand_valid || s_cand_ready) begin
        if (cand_throttle && cand_gap == 0 && next_random(cand_rng) % 4 == 0)
          cand_gap = (next_random(cand_rng) % 16 == 0) ? int'(next_random(cand_rng) % 80) : int'(next_random(cand_rng) % 4);
        if (cand_run && cand_next < cand_end && cand_gap == 0) begin
          s_cand_data <= case_cands[cand_next][127:0];
          s_cand_valid <= 1'b1;
        end else begin
          s_cand_data <= {4{next_random(cand_rng)}};
          s_cand_valid <= 1'b0;
        end
      end
    end
  end

  // Sequence sink, comparison and decoder

  bit seq_throttle = 1'b0;
  bit seq_judge = 1'b0;
  bit seq_hold_off = 1'b0;
  int seq_gap = 0;
  int seq_first = 0;
  int seq_end = 0;
  int seq_received = 0;
  int seq_ignored = 0;
  bit seq_held = 1'b0;
  int seq_held_resets = 0;
  logic [64:0] seq_held_beat;
  longint seq_last_cycle = 0;

  int out_frame = 0;
  int out_segment = 0;
  int out_frames_done = 0;
  logic [63:0] segment_beats [0:SEGMENT_BYTES];
  int segment_fill = 0;

  int decode_block_segments = 32;
  int decode_position = 0;
  int decode_pending = 0;
  int decode_rep [0:2];

  function automatic string beat_text(logic [64:0] beat);
    return $sformatf("last %0d lit %0d match %0d ofv %0d block_end %0d frame_end %0d pos %0d top %0d",
                     beat[64], beat[12:0], beat[25:13], beat[46:26], beat[47], beat[48], beat[61:49], beat[63:62]);
  endfunction

  function automatic void decode_reset();
    decode_position = 0;
    decode_pending = 0;
    decode_rep[0] = 1;
    decode_rep[1] = 4;
    decode_rep[2] = 8;
    out_segment = 0;
    segment_fill = 0;
  endfunction

  // Decode one segment, whose beats arrived last sequence first
  function automatic void decode_segment();
    int base = frame_base[out_frame];
    int length = int'(frame_len[out_frame]);
    int start = decode_position;
    logic [1:0] flags = segment_beats[segment_fill - 1][48:47];
    bit expect_block_end;
    string where = $sformatf("frame %0d segment %0d", out_frame, out_segment);

    for (int i = segment_fill - 1; i >= 0 && !failed; i--) begin
      logic [63:0] d = segment_beats[i];
      int literals = int'(d[12:0]);
      int match = int'(d[25:13]);
      int ofv = int'(d[46:26]);
      int offset;
      int run;
      int at;

      if (d[63:62] != 2'b00)
        fail($sformatf("decoder: %s: bits 63:62 set", where));
      if (d[48:47] != flags)
        fail($sformatf("decoder: %s: end flags differ within the segment", where));
      if (int'(d[61:49]) != decode_position - start)
        fail($sformatf("decoder: %s: sequence starts at segment position %0d, decoded %0d",
                       where, d[61:49], decode_position - start));

      if (match == 0) begin
        if (ofv != 0 || literals == 0)
          fail($sformatf("decoder: %s: literal-only sequence with offset value %0d, %0d literals", where, ofv, literals));
        if (i != 0)
          fail($sformatf("decoder: %s: literal-only sequence before the segment's last", where));
        decode_pending += literals;
        decode_position += literals;
      end else begin
        if (match < 3 || ofv == 0)
          fail($sformatf("decoder: %s: match length %0d offset value %0d", where, match, ofv));
        run = decode_pending + literals;

        // Resolve the offset value against the repeat offsets
        if (ofv > 3) begin
          offset = ofv - 3;
          decode_rep[2] = decode_rep[1];
          decode_rep[1] = decode_rep[0];
          decode_rep[0] = offset;
        end else if (run > 0) begin
          offset = decode_rep[ofv - 1];
          if (ofv == 2) begin
            decode_rep[1] = decode_rep[0];
            decode_rep[0] = offset;
          end else if (ofv == 3) begin
            decode_rep[2] = decode_rep[1];
            decode_rep[1] = decode_rep[0];
            decode_rep[0] = offset;
          end
        end else begin
          offset = (ofv == 3) ? decode_rep[0] - 1 : decode_rep[ofv];
          if (ofv == 1) begin
            decode_rep[1] = decode_rep[0];
            decode_rep[0] = offset;
          end else begin
            decode_rep[2] = decode_rep[1];
            decode_rep[1] = decode_rep[0];
            decode_rep[0] = offset;
          end
        end

        // Copy the match and compare with the frame
        at = decode_position + literals;
        if (offset < 1 || offset > at)
          fail($sformatf("decoder: %s: offset %0d at frame position %0d", where, offset, at));
        if (at + match > length)
          fail($sformatf("decoder: %s: match of %0d at %0d runs past the frame end %0d", where, match, at, length));
        for (int k = 0; k < match && !failed; k++)
          if (case_bytes[base + at + k] != case_bytes[base + at + k - offset])
            fail($sformatf("decoder: %s: byte %0d decodes to %02h, frame has %02h (offset %0d)", where, at + k,
                           case_bytes[base + at + k - offset][7:0], case_bytes[base + at + k][7:0], offset));
        decode_position = at + match;
        decode_pending = 0;
      end
      if (decode_position > length)
        fail($sformatf("decoder: %s: %0d bytes decoded, frame has %0d", where, decode_position, length));
    end

    if (failed)
      return;

    // Check the segment's size and end flags
    if (flags[1] ? decode_position != length : decode_position - start != SEGMENT_BYTES)
      fail($sformatf("decoder: %s: segment covers %0d bytes (frame end flag %0d, frame %0d bytes, %0d decoded)",
                     where, decode_position - start, flags[1], length, decode_position));
    expect_block_end = flags[1] || (out_segment + 1) % decode_block_segments == 0;
    if (flags[0] != expect_block_end)
      fail($sformatf("decoder: %s: block end flag %0d, expected %0d", where, flags[0], expect_block_end));
    if (failed)
      return;
    if (flags[0])
      decode_pending = 0;

    note($sformatf("cycle %0d: frame %0d segment %0d: %0d sequences, %0d bytes", cycle, out_frame, out_segment,
             segment_fill, decode_position - start));
    segment_fill = 0;
    out_segment++;
    if (flags[1]) begin
      note($sformatf("cycle %0d: frame %0d done (%0d bytes)", cycle, out_frame, length));
      out_frame++;
      out_frames_done++;
      decode_reset();
    end
  endfunction

  function automatic void take_beat(logic [64:0] beat);
    logic [65:0] expected;
    int index = seq_first + seq_received;

    if (!seq_judge) begin
      seq_ignored++;
      return;
    end
    if (index >= seq_end)
      fail($sformatf("beat %0d is beyond the %0d expected: %s", index, seq_end, beat_text(beat)));
    expected = case_beats[index];
    if ({1'b0, beat} !== expected) begin
      $display("first mismatch at beat %0d (frame %0d, segment %0d, beat %0d of the segment)",
               index, out_frame, out_segment, segment_fill);
      $display("  expected %017h  %s", expected[64:0], beat_text(expected[64:0]));
      $display("  received %017h  %s", beat, beat_text(beat));
      fail("m_seq beat differs from the model");
    end
    if (failed)
      return;
    seq_received++;
    seq_last_cycle = cycle;
    if (segment_fill > SEGMENT_BYTES)
      fail($sformatf("frame %0d segment %0d has more than %0d beats", out_frame, out_segment, SEGMENT_BYTES));
    segment_beats[segment_fill] = beat[63:0];
    segment_fill++;
    if (beat[64])
      decode_segment();
  endfunction

  always @(posedge clk) begin
    if (judge_clk && !failed) begin
      if (!rst_n && (s_byte_tready || s_cand_ready || m_seq_tvalid))
        fail("a ready or valid output is high while rst_n is asserted");
      if (rst_n && $isunknown({s_byte_tready, s_cand_ready, m_seq_tvalid}))
        fail("a ready or valid output is unknown");
      if (rst_n && m_seq_tvalid && ($isunknown({m_seq_tdata, m_seq_tlast}) || m_seq_tkeep !== 8'hFF))
        fail($sformatf("m_seq beat with unknown bits or tkeep %02h", m_seq_tkeep));
      if (rst_n && seq_held && seq_held_resets == core_resets &&
          (!m_seq_tvalid || {m_seq_tlast, m_seq_tdata} !== seq_held_beat))
        fail("m_seq tvalid, tdata or tlast changed while tready was low");
      if (rst_n && m_seq_tvalid && m_seq_tready)
        take_beat({m_seq_tlast, m_seq_tdata});
    end
    seq_held = rst_n && m_seq_tvalid && !m_seq_tready;
    seq_held_beat = {m_seq_tlast, m_seq_tdata};
    seq_held_resets = core_resets;

    // Choose tready for the next cycle
    if (seq_gap > 0)
      seq_gap--;
    if (seq_throttle && seq_gap == 0 && next_random(seq_rng) % 4 == 0)
      seq_gap = (next_random(seq_rng) % 16 == 0) ? int'(next_random(seq_rng) % 100) : int'(next_random(seq_rng) % 4);
    m_seq_tready <= seq_gap == 0 && !seq_hold_off;
  end

  // Ready and valid outputs fall at once with their reset
  always @(negedge rst_n) begin
    if (judge_clk) begin
      #0.2;
      if (s_byte_tready !== 1'b0 || s_cand_ready !== 1'b0 || m_seq_tvalid !== 1'b0)
        fail("s_byte_tready, s_cand_ready or m_seq_tvalid did not fall at once with rst_n");
    end
  end

  always @(negedge presetn) begin
    if (judge_pclk) begin
      #0.5;
      if (apb_pready !== 1'b0)
        fail("apb_pready did not fall at once with presetn");
    end
  end

  // Traffic control

  // Called between clock edges, or with clk stopped
  function automatic void start_traffic(int first, int last);
    byte_next = frame_base[first];
    byte_frame = first;
    byte_end_frame = last;
    byte_tail_due = 1'b0;
    byte_count = 0;
    byte_accepted = 0;
    byte_first_cycle = -1;
    byte_pause_left = 0;
    byte_run = 1'b1;
    cand_next = frame_base[first];
    cand_end = frame_base[last];
    cand_accepted = 0;
    cand_run = 1'b1;
    seq_first = int'(seq_index[first]);
    seq_end = int'(seq_index[last]);
    seq_received = 0;
    segment_fill = 0;
    out_frame = first;
    out_frames_done = 0;
    decode_block_segments = case_block_segments;
    decode_reset();
  endfunction

  function automatic void stop_traffic();
    byte_run = 1'b0;
    cand_run = 1'b0;
  endfunction

  task automatic wait_output(int last);
    int idle = 0;
    int progress = -1;
    while (out_frame < last) begin
      @(posedge clk);
      if (byte_accepted + cand_accepted + seq_received != progress) begin
        progress = byte_accepted + cand_accepted + seq_received;
        idle = 0;
      end else if (++idle > STALL_LIMIT) begin
        fail($sformatf("no progress for %0d cycles: %0d bytes and %0d candidate beats accepted, %0d of %0d beats received, frame %0d",
                       STALL_LIMIT, byte_accepted, cand_accepted, seq_received, seq_end - seq_first, out_frame));
      end
    end
    if (seq_first + seq_received != seq_end)
      fail($sformatf("%0d beats received, %0d expected", seq_received, seq_end - seq_first));
    if (byte_frame != last || cand_next != cand_end)
      fail($sformatf("output complete before its input was taken (byte frame %0d, candidate %0d of %0d)",
                     byte_frame, cand_next, cand_end));
  endtask

  task automatic run_frames(int first, int last);
    @(negedge clk);
    start_traffic(first, last);
    seq_judge = 1'b1;
    wait_output(last);
    @(negedge clk);
    stop_traffic();
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // APB checks

  task automatic apb_expect_read(input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error || data !== expected)
      fail($sformatf("APB read %s (%03h): %08h pslverr %0d, expected %08h", label, address, data, error, expected));
  endtask

  task automatic apb_expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  input bit expected_error, input string label);
    bit error;
    apb_write(address, data, strobe, error);
    if (error !== expected_error)
      fail($sformatf("APB write %s (%03h) of %08h strobe %h: pslverr %0d, expected %0d",
                     label, address, data, strobe, error, expected_error));
  endtask

  task automatic wait_status_clear(int bit_index, string label);
    logic [31:0] status;
    bit error;
    for (int i = 0; i < 400; i++) begin
      apb_read(REG_STATUS, status, error);
      if (error)
        fail("STATUS read answered PSLVERR");
      if (!status[bit_index])
        return;
    end
    fail($sformatf("STATUS %s still set after 400 reads", label));
  endtask

  task automatic configure(int block_segments);
    apb_expect_write(REG_CTRL, block_segments, 4'hF, 1'b0, "CTRL");
    apb_expect_read(REG_CTRL, block_segments, "CTRL");
    wait_status_clear(0, "transfer pending");
    note($sformatf("BLOCK_SEGMENTS %0d configured", block_segments));
  endtask

  task automatic check_counters();
    logic [31:0] value;
    bit error;
    longint cycles_since_reset = cycle - release_cycle;
    apb_expect_write(REG_SNAPSHOT, 32'h1, 4'hF, 1'b0, "SNAPSHOT");
    wait_status_clear(2, "snapshot pending");
    apb_expect_read(REG_BYTES, case_total, "BYTES");
    apb_expect_read(REG_SEQUENCES, case_beat_total, "SEQUENCES");
    apb_expect_read(REG_FRAMES, case_frames, "FRAMES");
    apb_expect_read(REG_BAD_SLOTS, meta[4], "BAD_SLOTS");
    apb_expect_read(REG_CLIPPED, meta[5], "CLIPPED");
    apb_read(REG_CYCLES, value, error);
    if (error || value == 0 || longint'(value) > cycles_since_reset)
      fail($sformatf("CYCLES reads %0d (pslverr %0d), %0d cycles since the core reset", value, error, cycles_since_reset));
    note($sformatf("counters match the case (CYCLES %0d)", value));
  endtask

  // Check APB rules at every rising edge of pclk
  always @(posedge pclk) begin
    if (judge_pclk) begin
      if (!presetn && apb_pready !== 1'b0)
        fail("apb_pready high while presetn is asserted");
      if (presetn && $isunknown(apb_pready))
        fail("apb_pready is unknown");
      if (apb_pready === 1'b1 && !(apb_psel && apb_penable))
        fail("apb_pready high outside an access phase");
    end
  end

  // TAP master

  realtime tck_fall_time = 0;

  always @(negedge tck)
    tck_fall_time = $realtime;

  always @(tap_tdo)
    if (judge_tck && trst_n && $realtime != tck_fall_time)
      fail("tap_tdo changed away from a falling edge of tck");

  task automatic tap_expect_idcode(string label);
    logic [63:0] out;
    tap_dr(32, 64'h0, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %s reads %08h, expected %08h", label, out[31:0], IDCODE_VALUE));
    note($sformatf("IDCODE %s reads %08h", label, out[31:0]));
  endtask

  // Shift a data register in two parts with a stay in Pause-DR between them,
  // and leave through Exit2-DR to Update-DR when update_from_pause is set
  task automatic tap_dr_paused(input int length, input int first, input bit update_from_pause,
                               input logic [63:0] data_in, output logic [63:0] data_out);
    logic [63:0] part;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(first, data_in, part);
    data_out = part;
    tap_move(1'b0);
    repeat (3)
      tap_move(1'b0);
    tap_move(1'b1);
    if (update_from_pause) begin
      tap_move(1'b1);
      tap_move(1'b0);
      return;
    end
    tap_move(1'b0);
    tap_shift(length - first, data_in >> first, part);
    data_out |= part << first;
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Load an instruction in two parts with a stay in Pause-IR between them
  task automatic tap_ir_paused(input logic [3:0] code, input int first, input bit update_from_pause,
                               output logic [3:0] captured);
    logic [63:0] part;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(first, {60'h0, code}, part);
    captured = part[3:0];
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b1);
    if (update_from_pause) begin
      tap_move(1'b1);
      tap_move(1'b0);
      return;
    end
    tap_move(1'b0);
    tap_shift(4 - first, {60'h0, code} >> first, part);
    captured |= part[3:0] << first;
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Resets

  task automatic reset_all();
    fork
      begin
        rst_n = 1'b0;
        clk_cycles(3);
        judge_clk = 1'b1;
        clk_cycles(8);
        #0.43;
        rst_n = 1'b1;
        clk_cycles(4);
      end
      begin
        presetn = 1'b0;
        repeat (2) @(posedge pclk);
        judge_pclk = 1'b1;
        repeat (2) @(posedge pclk);
        #3.3;
        presetn = 1'b1;
        repeat (5) @(posedge pclk);
      end
      begin
        trst_n = 1'b0;
        tap_tms = 1'b1;
        repeat (2) @(posedge tck);
        judge_tck = 1'b1;
        #7.1;
        trst_n = 1'b1;
        @(posedge tck);
      end
    join
  endtask

  task automatic core_reset_pulse();
    @(posedge clk);
    #0.25;
    rst_n = 1'b0;
    clk_cycles(10);
    #0.51;
    rst_n = 1'b1;
    clk_cycles(4);
  endtask

  // Runs

  task automatic run_case(string name, string figure);
    real per_byte;
    longint cycles;
    load_case(name);
    if (meta[6][0]) begin
      byte_throttle = 1'b1;
      cand_throttle = 1'b1;
      seq_throttle = 1'b1;
    end
    configure(case_block_segments);
    run_frames(0, case_frames);
    check_counters();
    if (figure != "") begin
      cycles = seq_last_cycle - byte_first_cycle;
      per_byte = real'(cycles) / real'(case_total);
      $display("FIGURE %s %0.2f", figure, per_byte);
      if (figure == "cycles_per_byte")
        $display("FIGURE cycles %0d", cycles);
      if (per_byte > 4.0)
        fail($sformatf("%0d cycles for %0d bytes is above 4.00 cycles per byte", cycles, case_total));
    end
  endtask

  task automatic run_stalls();
    byte_throttle = 1'b1;
    cand_throttle = 1'b1;
    seq_throttle = 1'b1;
    byte_random_width = 1'b1;
    run_case(case_name == "" ? "stalls" : case_name, "");
  endtask

  task automatic run_malformed();
    load_case("malformed");
    for (int f = 0; f < case_frames; f++)
      if (frame_len[f] == 100 && byte_pause_index < 0)
        byte_pause_index = frame_base[f] + 74;
    if (byte_pause_index < 0)
      fail("malformed case has no 100-byte frame");
    byte_pause_cycles = 2000;
    configure(case_block_segments);
    run_frames(0, case_frames);
    check_counters();
  endtask

  task automatic run_reset_core();
    load_case("small");
    configure(case_block_segments);

    // Start traffic whose output is not judged
    @(negedge clk);
    start_traffic(0, case_frames);
    seq_judge = 1'b0;
    for (int i = 0; seq_ignored < 3; i++) begin
      if (i > STALL_LIMIT)
        fail("no output from the first frame before the core reset");
      @(posedge clk);
    end

    // Hold a beat on m_seq, then reset just after an edge with both input beats offered and taken
    seq_hold_off = 1'b1;
    for (int i = 0; ; i++) begin
      if (i > 2000)
        fail("no edge with both inputs offered and ready, and a beat waiting on m_seq");
      @(posedge clk);
      #0.12;
      if (s_byte_tvalid && s_cand_valid && s_byte_tready && s_cand_ready && m_seq_tvalid)
        break;
    end
    rst_n = 1'b0;
    #0.24;
    if (s_byte_tready !== 1'b0 || s_cand_ready !== 1'b0 || m_seq_tvalid !== 1'b0)
      fail("ready or valid outputs still high before the edge after rst_n");
    note($sformatf("core reset asserted after %0d bytes", byte_accepted));
    stop_traffic();
    seq_hold_off = 1'b0;
    apb_expect_read(REG_ID, ID_VALUE, "ID during core reset");
    apb_expect_read(REG_CTRL, case_block_segments, "CTRL during core reset");
    @(posedge clk);
    #0.51;
    rst_n = 1'b1;
    clk_cycles(6);

    // Send again, then reset with clk stopped
    @(negedge clk);
    start_traffic(0, case_frames);
    while (byte_accepted < 40)
      @(posedge clk);
    @(negedge clk);
    clk_run = 1'b0;
    #2.4;
    rst_n = 1'b0;
    #1.3;
    if (s_byte_tready !== 1'b0 || s_cand_ready !== 1'b0 || m_seq_tvalid !== 1'b0)
      fail("ready or valid outputs still high after rst_n with clk stopped");
    stop_traffic();
    s_byte_tvalid = 1'b0;
    s_cand_valid = 1'b0;
    seq_held = 1'b0;
    #7.9;
    rst_n = 1'b1;
    #2.2;
    note("core reset with clk stopped released");

    // Offer the first beats before the first edge after the reset
    start_traffic(0, case_frames);
    begin
      logic [63:0] data;
      logic [7:0] keep;
      logic last;
      byte_beat(data, keep, last);
      s_byte_tdata = data;
      s_byte_tkeep = keep;
      s_byte_tlast = last;
      s_byte_tvalid = 1'b1;
      s_cand_data = case_cands[cand_next][127:0];
      s_cand_valid = 1'b1;
    end
    seq_judge = 1'b1;
    clk_run = 1'b1;
    fork
      wait_output(case_frames);
      begin
        apb_expect_read(REG_ID, ID_VALUE, "ID after core reset");
        wait_status_clear(0, "transfer pending");
      end
    join
    @(negedge clk);
    stop_traffic();
    check_counters();
  endtask

  task automatic run_reset_apb();
    logic [31:0] data;
    bit error;
    load_case("small");
    configure(case_block_segments);
    apb_expect_write(REG_CTRL, 32'd5, 4'hF, 1'b0, "CTRL");
    apb_expect_write(REG_CTRL, case_block_segments, 4'hF, 1'b0, "CTRL");
    wait_status_clear(0, "transfer pending");

    @(negedge clk);
    start_traffic(0, case_frames);
    seq_judge = 1'b1;
    fork
      wait_output(case_frames);
      begin
        while (byte_accepted < 100)
          @(posedge clk);

        // Reset in the wait state of a read
        @(negedge pclk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = REG_ID;
        @(negedge pclk);
        apb_penable = 1'b1;
        if (apb_pready !== 1'b0)
          fail("apb_pready high in the wait state");
        #2.1;
        presetn = 1'b0;
        #0.4;
        if (apb_pready !== 1'b0)
          fail("apb_pready high at once after presetn");
        repeat (2) @(posedge pclk);
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        repeat (2) @(posedge pclk);
        note("APB reset asserted in a wait state");

        // Start a read in the first cycle after the release
        #0.7;
        presetn = 1'b1;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_paddr = REG_ID;
        apb_pwrite = 1'b0;
        @(negedge pclk);
        apb_penable = 1'b1;
        for (int i = 0; apb_pready !== 1'b1; i++) begin
          if (i > 20)
            fail("no pready after the APB reset");
          @(negedge pclk);
        end
        data = apb_prdata;
        error = apb_pslverr;
        @(posedge pclk);
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        if (error || data !== ID_VALUE)
          fail($sformatf("first read after the APB reset gives %08h pslverr %0d", data, error));
        apb_expect_read(REG_CTRL, 32'd32, "CTRL after APB reset");
        apb_expect_read(REG_ID, ID_VALUE, "ID after APB reset");
      end
    join
    @(negedge clk);
    stop_traffic();
    check_counters();
  endtask

  task automatic run_reset_tap();
    logic [63:0] out;
    load_case("small");
    configure(case_block_segments);
    @(negedge clk);
    start_traffic(0, case_frames);
    seq_judge = 1'b1;
    fork
      wait_output(case_frames);
      begin
        tap_reset_by_tms();
        tap_expect_idcode("after reset");

        // Assert trst_n in the middle of an IDCODE shift
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        for (int i = 0; i < 13; i++) begin
          bit tdo;
          tap_step(1'b0, 1'b1, tdo);
          if (tdo !== IDCODE_VALUE[i])
            fail($sformatf("IDCODE bit %0d reads %b before the TAP reset", i, tdo));
        end
        @(posedge tck);
        #9.3;
        trst_n = 1'b0;
        tap_tms = 1'b0;
        repeat (2) @(posedge tck);
        @(negedge tck);
        #1.1;
        trst_n = 1'b1;
        note("TAP reset in Shift-DR released");

        // Read IDCODE from the first rising edge after the release
        begin
          tap_tms = 1'b0;
          @(posedge tck);
          tap_move(1'b1);
          tap_move(1'b0);
          tap_move(1'b0);
          tap_shift(32, 64'h0, out);
          tap_move(1'b1);
          tap_move(1'b0);
          if (out[31:0] !== IDCODE_VALUE)
            fail($sformatf("IDCODE after the TAP reset reads %08h", out[31:0]));
          note($sformatf("IDCODE after TAP reset reads %08h", out[31:0]));
        end
      end
    join
    @(negedge clk);
    stop_traffic();
  endtask

  task automatic run_apb();
    logic [31:0] data;
    bit error;
    logic [11:0] unmapped [5] = '{12'h028, 12'h02C, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] unaligned [3] = '{12'h005, 12'h006, 12'h013};
    logic [11:0] read_only [8] = '{REG_ID, REG_STATUS, REG_BYTES, REG_SEQUENCES, REG_FRAMES, REG_BAD_SLOTS,
                                   REG_CLIPPED, REG_CYCLES};

    // Reset values
    apb_expect_read(REG_ID, ID_VALUE, "ID");
    apb_expect_read(REG_CTRL, 32'd32, "CTRL");
    wait_status_clear(0, "transfer pending");
    apb_read(REG_STATUS, data, error);
    if (error || data[2:0] !== 3'b010)
      fail($sformatf("STATUS reads %08h after reset, expected idle only", data));
    apb_expect_read(REG_BYTES, 0, "BYTES");
    apb_expect_read(REG_SEQUENCES, 0, "SEQUENCES");
    apb_expect_read(REG_FRAMES, 0, "FRAMES");
    apb_expect_read(REG_BAD_SLOTS, 0, "BAD_SLOTS");
    apb_expect_read(REG_CLIPPED, 0, "CLIPPED");
    apb_expect_read(REG_CYCLES, 0, "CYCLES");
    note("reset values checked");

    // CTRL writes
    apb_expect_write(REG_CTRL, 32'd5, 4'hF, 1'b0, "CTRL");
    apb_expect_read(REG_CTRL, 32'd5, "CTRL");
    apb_expect_write(REG_CTRL, 32'd0, 4'hF, 1'b1, "CTRL of 0");
    apb_expect_read(REG_CTRL, 32'd5, "CTRL after 0");
    apb_expect_write(REG_CTRL, 32'd33, 4'hF, 1'b1, "CTRL of 33");
    apb_expect_read(REG_CTRL, 32'd5, "CTRL after 33");
    apb_expect_write(REG_CTRL, 32'd63, 4'hF, 1'b1, "CTRL of 63");
    apb_expect_read(REG_CTRL, 32'd5, "CTRL after 63");
    apb_write(REG_CTRL, 32'd7, 4'hE, error);
    apb_expect_read(REG_CTRL, 32'd5, "CTRL after a write without pstrb[0]");
    apb_expect_write(REG_CTRL, 32'd1, 4'h1, 1'b0, "CTRL byte 0");
    apb_expect_read(REG_CTRL, 32'd1, "CTRL");
    apb_expect_write(REG_CTRL, 32'd32, 4'hF, 1'b0, "CTRL");
    apb_expect_read(REG_CTRL, 32'd32, "CTRL");
    note("CTRL checked");

    // Bad addresses and read-only writes
    foreach (unmapped[i]) begin
      logic [11:0] address = unmapped[i];
      apb_read(address, data, error);
      if (!error || data !== 32'h0)
        fail($sformatf("read of unmapped %03h gives %08h pslverr %0d", address, data, error));
      apb_expect_write(address, 32'h1, 4'hF, 1'b1, "unmapped");
    end
    foreach (unaligned[i]) begin
      logic [11:0] address = unaligned[i];
      apb_read(address, data, error);
      if (!error || data !== 32'h0)
        fail($sformatf("read of unaligned %03h gives %08h pslverr %0d", address, data, error));
      apb_expect_write(address, 32'd9, 4'hF, 1'b1, "unaligned");
    end
    foreach (read_only[i]) begin
      logic [11:0] address = read_only[i];
      apb_expect_write(address, 32'h0000_0021, 4'hF, 1'b1, "read-only");
    end
    apb_expect_read(REG_ID, ID_VALUE, "ID after a write");
    apb_expect_read(REG_BYTES, 0, "BYTES after a write");
    apb_expect_read(REG_CTRL, 32'd32, "CTRL");
    note("PSLVERR cases checked");

    // Parse a case with its own BLOCK_SEGMENTS
    load_case(case_name == "" ? "repeats" : case_name);
    if (case_block_segments == 32)
      fail($sformatf("case %s has BLOCK_SEGMENTS 32, so it cannot show the change", case_name));
    configure(case_block_segments);
    run_frames(0, case_frames);
    check_counters();
    apb_read(REG_STATUS, data, error);
    if (error || data[2:0] !== 3'b010)
      fail($sformatf("STATUS reads %08h at the end, expected idle only", data));
  endtask

  // Macros in the order of the BIST mask, with the read bit that a fault sticks
  string bist_macros [12] = '{"dut.u_input.u_hist0.u_macro", "dut.u_input.u_hist1.u_macro",
                              "dut.u_input.u_hist2.u_macro", "dut.u_input.u_hist3.u_macro",
                              "dut.u_input.u_cand0.u_macro", "dut.u_input.u_cand1.u_macro",
                              "dut.u_parse.u_repeat.u_state.u_macro", "dut.u_price.u_lit_hist.u_macro",
                              "dut.u_price.u_code_hist.u_macro", "dut.u_price.u_lit_price.u_macro",
                              "dut.u_trace.u_bp0.u_macro", "dut.u_trace.u_bp1.u_macro"};
  int unsigned bist_bits [12] = '{0, 45, 90, 127, 13, 63, 37, 31, 50, 9, 38, 20};

  // Start BIST on the masked macros and check the fail flags once it is done
  task automatic bist_run(input logic [11:0] mask, input logic [11:0] expected, input string label);
    logic [63:0] out;
    logic [13:0] status;
    int polls = 0;
    tap_instruction(IR_BIST_CTRL);
    tap_dr(13, {51'h0, mask, 1'b1}, out);
    tap_instruction(IR_BIST_STATUS);
    do begin
      tap_dr(14, 64'h0, out);
      status = out[13:0];
      if ($isunknown(status))
        fail("BIST_STATUS is unknown");
      if (++polls > 2000)
        fail($sformatf("BIST %s not done after 2000 polls", label));
    end while (!status[0] && !failed);
    if (status[13:1] !== {expected, |expected})
      fail($sformatf("BIST %s: status %04h, expected fails %03h", label, status, expected));
    note($sformatf("BIST %s, mask %03h: done after %0d polls, status %04h", label, mask, polls, status));
  endtask

  task automatic run_tap_bist();
    logic [63:0] out;
    logic [3:0] captured;
    logic [3:0] bypass_codes [2] = '{IR_BYPASS, 4'b0101};

    // IDCODE, BYPASS and an unused code
    tap_reset_by_tms();
    tap_expect_idcode("after reset");
    tap_instruction(IR_IDCODE);
    tap_expect_idcode("selected");
    foreach (bypass_codes[i]) begin
      logic [3:0] code = bypass_codes[i];
      logic [63:0] pattern = 64'h0000_00B5_3C96_E1A7;
      tap_instruction(code);
      tap_dr(40, pattern, out);
      if (out[39:0] !== {pattern[38:0], 1'b0})
        fail($sformatf("code %04b: DR scan gives %010h for %010h, expected a one-bit delay", code, out[39:0], pattern[39:0]));
    end
    note("BYPASS checked");

    // Pause-DR, Exit2-DR and Pause-IR
    tap_instruction(IR_IDCODE);
    tap_dr_paused(32, 11, 1'b0, 64'h0, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE through Pause-DR reads %08h, expected %08h", out[31:0], IDCODE_VALUE));
    tap_ir_paused(IR_BIST_CTRL, 1, 1'b0, captured);
    if (captured !== 4'b0001)
      fail($sformatf("IR through Pause-IR captured %04b, expected 0001", captured));
    tap_dr_paused(13, 13, 1'b1, {51'h0, 12'hA5C, 1'b0}, out);
    tap_dr_paused(13, 6, 1'b0, {51'h0, 12'h3C6, 1'b0}, out);
    if (out[12:0] !== {12'hA5C, 1'b0})
      fail($sformatf("BIST_CTRL updated from Exit2-DR reads %04h, expected %04h", out[12:0], {12'hA5C, 1'b0}));
    tap_dr(13, 64'h0, out);
    if (out[12:0] !== {12'h3C6, 1'b0})
      fail($sformatf("BIST_CTRL shifted across Pause-DR reads %04h, expected %04h", out[12:0], {12'h3C6, 1'b0}));
    tap_ir_paused(IR_IDCODE, 4, 1'b1, captured);
    if (captured !== 4'b0001)
      fail($sformatf("IR updated from Exit2-IR captured %04b, expected 0001", captured));
    tap_expect_idcode("loaded through Exit2-IR");
    note("pause states checked");

    // BIST over all twelve macros, clean
    tap_instruction(IR_BIST_STATUS);
    tap_dr(14, 64'h0, out);
    if (out[0] !== 1'b0)
      fail($sformatf("BIST_STATUS reads %04h before BIST ran", out[13:0]));
    bist_run(12'hFFF, 12'h000, "clean");

    // Stuck read bit in each macro in turn, then one outside the mask
    foreach (bist_macros[i]) begin
      lzp_fault_pkg::aim(bist_macros[i], bist_bits[i], 1'(i % 2));
      bist_run(i >= 10 ? 12'hFFF : 12'h3FF, 12'(1 << i), bist_macros[i]);
    end
    lzp_fault_pkg::aim(bist_macros[9], bist_bits[9], 1'b1);
    bist_run(12'h1FF, 12'h000, {bist_macros[9], " outside the mask"});
    lzp_fault_pkg::aim("", 0, 1'b0);

    // Reset the core and parse
    core_reset_pulse();
    run_case("small", "");
  endtask

  // Main

  initial begin
    $timeformat(-9, 2, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_name));
    byte_rng = 32'h9E37_79B9 ^ seed;
    cand_rng = 32'h85EB_CA6B ^ (seed << 7);
    seq_rng = 32'hC2B2_AE35 ^ (seed << 13);

    // Keep the generators off their stuck state
    byte_rng |= 32'(byte_rng == 0);
    cand_rng |= 32'(cand_rng == 0);
    seq_rng |= 32'(seq_rng == 0);
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period));

    reset_all();
    note("resets released");

    case (test_name)
      "workload":   run_case("workload", "cycles_per_byte");
      "frames4k":   run_case("frames4k", "frames4k_cycles_per_byte");
      "stalls":     run_stalls();
      "edges":      begin byte_empty_tail = 1'b1; run_case("edges", ""); end
      "history":    begin byte_random_width = 1'b1; run_case("history", ""); end
      "repeats":    run_case("repeats", "");
      "malformed":  run_malformed();
      "reset_core": run_reset_core();
      "reset_apb":  run_reset_apb();
      "reset_tap":  run_reset_tap();
      "apb":        run_apb();
      "tap_bist":   run_tap_bist();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    @(negedge clk);
    note($sformatf("cycle %0d: test %s done", cycle, test_name));
    $display("BENCH PASS");
    $finish;
  end

endmodule
