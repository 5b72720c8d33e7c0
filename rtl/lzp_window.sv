// Arrival window

module lzp_window #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        shift,
  input  logic                        clear,
  input  logic [LANES-1:0]            lane_valid,
  input  logic [LANES-1:0][31:0]      lane_hit,
  input  logic [LANES-1:0][2:0]       lane_offset,
  input  logic [LANES-1:0][2:0]       lane_kind,
  input  logic [LANES-1:0][12:0]      lane_upper,
  input  logic [LANES-1:0][7:0]       lane_base,
  input  logic [LANES-1:0][31:0][7:0] lane_price,
  input  logic [LANES-1:0][20:0]      lane_ofv,
  input  logic                        lit_valid,
  input  logic [20:0]                 lit_cost,
  output logic                        head_valid,
  output logic [20:0]                 head_cost,
  output logic [7:0]                  head_key,
  output logic [20:0]                 head_ofv
);

  // Literal key: length 1, kind 7
  localparam logic [7:0] LITERAL_KEY = 8'd255;

  logic [31:0]       entry_valid;
  logic [31:0][20:0] entry_cost;
  logic [31:0][7:0]  entry_key;
  logic [31:0][20:0] entry_ofv;

  logic [32:0]       best_valid;
  logic [32:0][20:0] best_cost;
  logic [32:0][7:0]  best_key;
  logic [32:0][20:0] best_ofv;

  logic [LANES-1:0][12:0] upper_carry;
  logic [31:0][LANES-1:0] hit;
  logic [31:0]            arc_valid;
  logic [31:0][20:0]      arc_cost;
  logic [31:0][7:0]       arc_key;
  logic [31:0][20:0]      arc_ofv;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_upper
    assign upper_carry[lane] = lane_upper[lane] + 13'd1;
  end

  // Replace an entry with a lower arc
  // Issue keeps the lanes of one cycle on disjoint entries, so each entry merges its lanes by OR and
  // needs one compare. The stored arrival wins a tie, so an equal arc never rewrites it.
  for (genvar e = 0; e < 32; e++) begin : g_entry
    logic        in_valid;
    logic [20:0] in_cost;
    logic [7:0]  in_key;
    logic [20:0] in_ofv;
    logic        arc_below;
    logic        replace;

    // Merge the lanes that reach this entry
    // The compare adds the length price in carry-save form, so no carry chain runs ahead of it.
    always_comb begin
      logic [5:0]  length;
      logic [12:0] upper;
      logic [12:0] upper_next;
      logic [7:0]  base;
      logic [7:0]  price;
      logic [8:0]  lower;
      logic [29:0] arc_part;
      logic [29:0] price_part;
      logic [29:0] stored_part;
      logic [31:0] difference;
      upper = '0;
      upper_next = '0;
      base = '0;
      price = '0;
      arc_key[e] = '0;
      arc_ofv[e] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        length = 6'(e) + {3'd0, lane_offset[lane]};
        hit[e][lane] = lane_valid[lane] && lane_hit[lane][e];
        if (hit[e][lane]) begin
          upper |= lane_upper[lane];
          upper_next |= upper_carry[lane];
          base |= lane_base[lane];
          price |= lane_price[lane][e];
          arc_key[e] |= {5'(6'd32 - length), lane_kind[lane]};
          arc_ofv[e] |= lane_ofv[lane];
        end
      end
      arc_valid[e] = hit[e] != '0;
      // Take the carry from a compare, which is shallower than the adder
      lower = {price > ~base, base + price};
      arc_cost[e] = {lower[8] ? upper_next : upper, lower[7:0]};

      // Compare by the sign of arc minus stored arrival
      arc_part = {1'b0, upper, base, arc_key[e]};
      price_part = {14'd0, price, 8'd0};
      stored_part = ~{1'b0, entry_cost[e], entry_key[e]};
      difference = {2'd0, arc_part ^ price_part ^ stored_part}
        + {1'b0, arc_part & price_part | arc_part & stored_part | price_part & stored_part, 1'b0} + 32'd1;
      arc_below = !difference[30];
    end

    // Take the cheaper of the literal and the arc at the first entry
    if (e == 0) begin : g_literal
      logic literal_wins;
      always_comb begin
        literal_wins = lit_valid && (!arc_valid[0] || {lit_cost, LITERAL_KEY} < {arc_cost[0], arc_key[0]});
        if (literal_wins) begin
          in_valid = 1'b1;
          in_cost = lit_cost;
          in_key = LITERAL_KEY;
          in_ofv = '0;
        end else begin
          in_valid = arc_valid[0];
          in_cost = arc_cost[0];
          in_key = arc_key[0];
          in_ofv = arc_ofv[0];
        end
        replace = in_valid && (!entry_valid[e] || {in_cost, in_key} < {entry_cost[e], entry_key[e]});
      end
    end else begin : g_arc
      assign in_valid = arc_valid[e];
      assign in_cost = arc_cost[e];
      assign in_key = arc_key[e];
      assign in_ofv = arc_ofv[e];
      assign replace = arc_valid[e] && (!entry_valid[e] || arc_below);
    end

    assign best_valid[e] = entry_valid[e] || in_valid;
    assign best_cost[e] = replace ? in_cost : entry_cost[e];
    assign best_key[e] = replace ? in_key : entry_key[e];
    assign best_ofv[e] = replace ? in_ofv : entry_ofv[e];
  end

  assign best_valid[32] = 1'b0;
  assign best_cost[32] = '0;
  assign best_key[32] = '0;
  assign best_ofv[32] = '0;

  // Shift on a settle, clear on a restart
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < 32; e++) begin
        entry_valid[e] <= shift ? best_valid[e + 1] : best_valid[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      entry_cost[e] <= shift ? best_cost[e + 1] : best_cost[e];
      entry_key[e] <= shift ? best_key[e + 1] : best_key[e];
      entry_ofv[e] <= shift ? best_ofv[e + 1] : best_ofv[e];
    end
  end

  assign head_valid = entry_valid[0];
  assign head_cost = entry_cost[0];
  assign head_key = entry_key[0];
  assign head_ofv = entry_ofv[0];

  // Check the disjoint issue and every applied arc against the kept minimum (DR-15)
  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      for (int e = 0; e < 32; e++) begin
        assert ($onehot0(hit[e]))
          else $error("window entry %0d reached by more than one lane", e);
        assert (!entry_valid[e] || {best_cost[e], best_key[e]} <= {entry_cost[e], entry_key[e]})
          else $error("window entry %0d rose above its stored arrival", e);
        assert (!arc_valid[e] || {best_cost[e], best_key[e]} <= {arc_cost[e], arc_key[e]})
          else $error("window entry %0d kept more than its arc", e);
      end
      assert (!lit_valid || {best_cost[0], best_key[0]} <= {lit_cost, LITERAL_KEY})
        else $error("window head entry kept more than the literal");
      assert (!shift || (!lit_valid && !arc_valid[0]))
        else $error("an arc reached the head in its settle cycle");
    end
  end

endmodule
