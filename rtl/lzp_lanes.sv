// Arc pricing lanes

module lzp_lanes #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        shift,
  input  logic                        clear,
  input  logic [LANES-1:0]            arc_valid,
  input  logic [LANES-1:0][20:0]      arc_base,
  input  logic [LANES-1:0][1:0]       arc_lag,
  input  logic [LANES-1:0][5:0]       arc_low,
  input  logic [LANES-1:0][5:0]       arc_high,
  input  logic [LANES-1:0][31:0]      arc_mask,
  input  logic [LANES-1:0][3:0]       arc_pick,
  input  logic [LANES-1:0][2:0]       arc_kind,
  input  logic [LANES-1:0][20:0]      arc_ofv,
  input  logic [30*8-1:0]             ml_price,
  output logic [LANES-1:0]            lane_valid,
  output logic [LANES-1:0][31:0]      lane_hit,
  output logic [LANES-1:0][2:0]       lane_offset,
  output logic [LANES-1:0][2:0]       lane_kind,
  output logic [LANES-1:0][12:0]      lane_upper,
  output logic [LANES-1:0][7:0]       lane_base,
  output logic [LANES-1:0][31:0][7:0] lane_price,
  output logic [LANES-1:0][20:0]      lane_ofv
);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0][3:0] pick;

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        lane_valid[lane] <= 1'b0;
      end else begin
        lane_valid[lane] <= arc_valid[lane];
      end
    end

    // Move the entry mask along with the window
    always_ff @(posedge clk) begin
      lane_hit[lane] <= shift ? {1'b0, arc_mask[lane][31:1]} : arc_mask[lane];
      lane_offset[lane] <= {1'b0, arc_lag[lane]} + {2'd0, shift};
      lane_kind[lane] <= arc_kind[lane];
      lane_upper[lane] <= arc_base[lane][20:8];
      lane_ofv[lane] <= arc_ofv[lane];
      lane_base[lane] <= arc_base[lane][7:0];
    end

    // Keep the decoded offset once for every eight entries, to split its load
    always_ff @(posedge clk) begin
      for (int group = 0; group < 4; group++) begin
        pick[group] <= arc_pick[lane];
      end
    end

    // Pick the length price of every entry
    // Entry e lies at head + e, so from a source offset positions behind the head it is length e + offset.
    for (genvar e = 0; e < 32; e++) begin : g_entry
      always_comb begin
        lane_price[lane][e] = '0;
        for (int offset = 1; offset < 5; offset++) begin
          if (pick[e / 8][offset - 1] && e + offset >= 3 && e + offset <= 32) begin
            lane_price[lane][e] = ml_price[8 * (e + offset - 3) +: 8];
          end
        end
      end
    end

    // Check the lag and that no arc lands on a settling head
    always_ff @(posedge clk) begin
      if (rst_n && !clear && arc_valid[lane]) begin
        assert (arc_lag[lane] != 2'd0)
          else $error("lane %0d took an arc from the head itself", lane);
        assert (arc_low[lane] >= 6'd3 && arc_high[lane] <= 6'd32 && arc_low[lane] <= arc_high[lane])
          else $error("lane %0d took a bad length range", lane);
        assert (!shift || arc_low[lane] != {4'd0, arc_lag[lane]})
          else $error("lane %0d priced the settling head", lane);
      end
    end
  end

endmodule
