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
  input  logic [LANES-1:0][2:0]       arc_kind,
  input  logic [LANES-1:0][20:0]      arc_ofv,
  input  logic [30*8-1:0]             ml_price,
  output logic [LANES-1:0]            lane_valid,
  output logic [LANES-1:0][5:0]       lane_low,
  output logic [LANES-1:0][5:0]       lane_high,
  output logic [LANES-1:0][2:0]       lane_offset,
  output logic [LANES-1:0][2:0]       lane_kind,
  output logic [LANES-1:0][12:0]      lane_upper,
  output logic [LANES-1:0][31:0][8:0] lane_lower,
  output logic [LANES-1:0][20:0]      lane_ofv
);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] base;

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        lane_valid[lane] <= 1'b0;
      end else begin
        lane_valid[lane] <= arc_valid[lane];
      end
    end

    always_ff @(posedge clk) begin
      lane_low[lane] <= arc_low[lane];
      lane_high[lane] <= arc_high[lane];
      lane_offset[lane] <= {1'b0, arc_lag[lane]} + {2'd0, shift};
      lane_kind[lane] <= arc_kind[lane];
      lane_upper[lane] <= arc_base[lane][20:8];
      lane_ofv[lane] <= arc_ofv[lane];
      base <= arc_base[lane][7:0];
    end

    // Add the length price to the low cost bits of every entry
    // Entry e lies at head + e, so from a source offset positions behind the head it is length e + offset.
    // Only the carry out of bit 7 is passed on, because the upper bits are common to the whole lane.
    for (genvar e = 0; e < 32; e++) begin : g_entry
      logic [7:0] price;

      always_comb begin
        price = '0;
        for (int offset = 1; offset < 5; offset++) begin
          if (lane_offset[lane] == 3'(offset) && e + offset >= 3 && e + offset <= 32) begin
            price = ml_price[8 * (e + offset - 3) +: 8];
          end
        end
      end

      assign lane_lower[lane][e] = {1'b0, base} + {1'b0, price};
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
