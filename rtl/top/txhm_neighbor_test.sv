// Neighbor test on clk_div4

module txhm_neighbor_test (
  input  logic        clk_div4,
  input  logic        rst_n,
  input  logic        cmd_valid,
  input  logic [5:0]  cmd_element,
  input  logic [4:0]  cmd_count,
  input  logic [3:0]  cmd_neighbors,
  output logic        cmd_take,
  output logic        read_request,
  output logic [1:0]  read_bank,
  output logic [7:0]  read_addr,
  input  logic        read_valid,
  input  logic [15:0] read_gain,
  input  logic [15:0] threshold,
  output logic        mark,
  output logic [5:0]  mark_element,
  output logic [63:0] flags
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] NEWEST = 3'd1;
  localparam logic [2:0] OLDEST = 3'd2;
  localparam logic [2:0] SUM = 3'd3;
  localparam logic [2:0] DECIDE = 3'd4;

  logic [2:0]              state;
  logic [5:0]              element;
  logic [4:0]              count;
  logic [15:0]             test_threshold;
  logic [3:0]              neighbors;
  logic [15:0]             gain_newest;
  logic signed [16:0]      drift;
  logic signed [19:0]      sum;
  logic [1:0]              step;
  logic [63:0][16:0]       drifts;
  logic [63:0]             tested;
  logic [3:0]              newest_slot;
  logic [3:0]              oldest_slot;
  logic [5:0]              neighbor;
  logic signed [16:0]      neighbor_drift;
  logic [2:0]              used;
  logic signed [20:0]      scaled;
  logic signed [20:0]      departure;
  logic [19:0]             magnitude;
  logic [17:0]             limit;
  logic                    flag;

  // Newest slot (c - 1) % 16, oldest slot 0 below 16 snapshots, else c - 16
  assign newest_slot = cmd_count[3:0] - 4'd1;
  assign oldest_slot = count[4] ? count[3:0] : 4'd0;

  // North, south, west and east in turn
  always_comb begin
    case (step)
      2'd0: neighbor = element - 6'd8;
      2'd1: neighbor = element + 6'd8;
      2'd2: neighbor = element - 6'd1;
      default: neighbor = element + 6'd1;
    endcase
  end

  // A drift that was never formed since reset reads as 0
  assign neighbor_drift = tested[neighbor] ? signed'(drifts[neighbor]) : 17'sd0;

  // Compare the drift with the neighbors' sum, both scaled by k (0 to 4).
  // Every operand is a clk_div4 register here, because paths from clk_core
  // registers have one clk_core cycle.
  assign used = 3'(neighbors[0]) + 3'(neighbors[1]) + 3'(neighbors[2]) + 3'(neighbors[3]);

  always_comb begin
    case (used)
      3'd1: begin
        scaled = 21'(drift);
        limit = 18'(test_threshold);
      end
      3'd2: begin
        scaled = 21'(drift) <<< 1;
        limit = 18'(test_threshold) << 1;
      end
      3'd3: begin
        scaled = 21'(drift) + (21'(drift) <<< 1);
        limit = 18'(test_threshold) + (18'(test_threshold) << 1);
      end
      3'd4: begin
        scaled = 21'(drift) <<< 2;
        limit = 18'(test_threshold) << 2;
      end
      default: begin
        scaled = 21'sd0;
        limit = 18'd0;
      end
    endcase
  end

  assign departure = scaled - 21'(sum);
  assign magnitude = departure[20] ? 20'(-departure) : 20'(departure);
  assign flag = (count >= 5'd4) & (used != 3'd0) & (magnitude > 20'(limit));

  // Keep the drifts without a reset
  always_ff @(posedge clk_div4) begin
    if (state == DECIDE) begin
      drifts[element] <= drift;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 6'd0;
      count <= 5'd0;
      neighbors <= 4'd0;
      test_threshold <= 16'd0;
      gain_newest <= 16'd0;
      drift <= 17'sd0;
      sum <= 20'sd0;
      step <= 2'd0;
      tested <= 64'd0;
      flags <= 64'd0;
      cmd_take <= 1'b0;
      read_request <= 1'b0;
      read_bank <= 2'd0;
      read_addr <= 8'd0;
      mark <= 1'b0;
      mark_element <= 6'd0;
    end else begin
      cmd_take <= 1'b0;
      read_request <= 1'b0;
      mark <= 1'b0;
      case (state)
        IDLE: begin
          if (cmd_valid) begin
            element <= cmd_element;
            count <= cmd_count;
            neighbors <= cmd_neighbors;
            test_threshold <= threshold;
            cmd_take <= 1'b1;
            read_request <= 1'b1;
            read_bank <= cmd_element[5:4];
            read_addr <= {cmd_element[3:0], newest_slot};
            state <= NEWEST;
          end
        end
        NEWEST: begin
          if (read_valid) begin
            gain_newest <= read_gain;
            read_request <= 1'b1;
            read_addr <= {element[3:0], oldest_slot};
            state <= OLDEST;
          end
        end
        OLDEST: begin
          if (read_valid) begin
            drift <= signed'({1'b0, gain_newest}) - signed'({1'b0, read_gain});
            sum <= 20'sd0;
            step <= 2'd0;
            state <= SUM;
          end
        end
        SUM: begin
          if (neighbors[step]) begin
            sum <= sum + 20'(neighbor_drift);
          end
          step <= step + 2'd1;
          if (step == 2'd3) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          tested[element] <= 1'b1;
          flags[element] <= flag;
          mark <= 1'b1;
          mark_element <= element;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
