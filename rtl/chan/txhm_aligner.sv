// Capture aligner

module txhm_aligner
  import txhm_pkg::*;
#(
  localparam int PASSES = MAX_LAG / LAGS_PER_CYCLE,
  localparam int PASS_BITS = $clog2(PASSES)
) (
  input  logic                 clk_core,
  input  logic                 reset_n,
  input  logic [1:0]           phase,

  // phase starts
  input  logic                 start_correlation,
  input  logic                 start_fit,
  input  logic                 start_residual,
  input  logic [5:0]           delay,

  // capture reads
  output logic                 read_enable_next,
  output logic [7:0]           read_address_next,
  input  logic [63:0]          ref_word,
  input  logic [63:0]          obs_word,

  // correlator stream, one sample a cycle
  output logic                 corr_valid,
  output logic                 corr_first,
  output logic                 corr_last,
  output logic [PASS_BITS-1:0] corr_pass,
  output logic [15:0]          corr_ref,
  output logic [15:0]          corr_obs,

  // fit stream toward clk_div2, held for the divided period
  output logic                 pair_valid,
  output logic                 pair_first,
  output logic                 pair_last,
  output logic                 pair_update,
  output logic [31:0]          pair_x,
  output logic [31:0]          pair_y
);

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_CORRELATE,
    MODE_FIT,
    MODE_RESIDUAL
  } mode_t;

  typedef enum logic [1:0] {
    READ_NONE,
    READ_BOTH,
    READ_REF,
    READ_OBS
  } read_t;

  localparam int TAG_STAGES = 3;

  mode_t                mode;
  logic [7:0]           word;
  logic [PASS_BITS-1:0] pass;
  logic                 slot;
  logic [8:0]           sample;
  logic                 epoch;
  logic                 obs_pending;

  logic                 issue_both;
  logic                 issue_ref;
  logic                 issue_obs;
  logic [8:0]           last_sample;
  logic [8:0]           obs_sample;
  logic [7:0]           ref_address;
  logic [7:0]           obs_address;
  logic                 sample_end;
  logic                 issue_pair_first;
  logic                 issue_pair_last;
  read_t                issue_kind;
  logic                 issue_half;
  logic                 issue_first;
  logic                 issue_last;

  read_t                tag_kind   [TAG_STAGES];
  logic                 tag_half   [TAG_STAGES];
  logic                 tag_first  [TAG_STAGES];
  logic                 tag_last   [TAG_STAGES];
  logic                 tag_update [TAG_STAGES];
  logic [PASS_BITS-1:0] tag_pass   [TAG_STAGES];

  logic                 arrive_both;
  logic                 arrive_ref;
  logic                 arrive_obs;
  logic                 arrive_half;
  logic [31:0]          hold;
  logic                 odd_pending;
  logic                 odd_last;
  logic [67:0]          pair_before;

  // decide the reads of this cycle
  assign last_sample = 9'd511 - {3'd0, delay};
  assign obs_sample = sample + {3'd0, delay};
  assign sample_end = sample == last_sample;
  assign issue_pair_first = (sample == 9'd0) && !epoch;
  assign issue_pair_last = sample_end && (epoch || (mode == MODE_RESIDUAL));

  // A pair's second read must arrive in a cycle with phase odd, which fixes
  // its first read to phase odd. The residual pairs also meet phase 3 at the
  // error output of the fit, five divided periods later.
  assign issue_both = (mode == MODE_CORRELATE) && !slot;
  assign issue_ref = ((mode == MODE_FIT) && phase[0]) || ((mode == MODE_RESIDUAL) && (phase == 2'd3));
  assign issue_obs = obs_pending;

  // step the phase
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      mode <= MODE_IDLE;
      obs_pending <= 1'b0;
    end else begin
      obs_pending <= issue_ref;
      if (start_correlation) begin
        mode <= MODE_CORRELATE;
      end else if (start_fit) begin
        mode <= MODE_FIT;
      end else if (start_residual) begin
        mode <= MODE_RESIDUAL;
      end else if (issue_both && (word == 8'd255) && (pass == PASS_BITS'(PASSES - 1))) begin
        mode <= MODE_IDLE;
      end else if (issue_obs && issue_pair_last) begin
        mode <= MODE_IDLE;
      end
    end
  end

  // count correlation words and passes
  always_ff @(posedge clk_core) begin
    if (start_correlation) begin
      word <= 8'd0;
      pass <= '0;
      slot <= 1'b0;
    end else if (mode == MODE_CORRELATE) begin
      slot <= !slot;
      if (issue_both) begin
        word <= word + 8'd1;
        if (word == 8'd255) begin
          pass <= pass + PASS_BITS'(1);
        end
      end
    end
  end

  // count pairs and epochs
  always_ff @(posedge clk_core) begin
    if (start_fit || start_residual) begin
      sample <= 9'd0;
      epoch <= 1'b0;
    end else if (issue_obs) begin
      if (sample_end) begin
        sample <= 9'd0;
        epoch <= 1'b1;
      end else begin
        sample <= sample + 9'd1;
      end
    end
  end

  // drive the capture reads
  assign read_enable_next = issue_both || issue_ref || issue_obs;
  assign ref_address = sample[8:1];
  assign obs_address = obs_sample[8:1];

  always_comb begin
    if (issue_both) begin
      read_address_next = word;
    end else if (issue_ref) begin
      read_address_next = ref_address;
    end else if (issue_obs) begin
      read_address_next = obs_address;
    end else begin
      read_address_next = 8'd0;
    end
  end

  // tag each read
  always_comb begin
    if (issue_both) begin
      issue_kind = READ_BOTH;
    end else if (issue_ref) begin
      issue_kind = READ_REF;
    end else if (issue_obs) begin
      issue_kind = READ_OBS;
    end else begin
      issue_kind = READ_NONE;
    end
  end

  assign issue_half = issue_ref ? sample[0] : obs_sample[0];
  assign issue_first = issue_both ? (word == 8'd0) : issue_pair_first;
  assign issue_last = issue_both ? (word == 8'd255) : issue_pair_last;

  // follow the read latency of the pins and the memories
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      for (int stage = 0; stage < TAG_STAGES; stage++) begin
        tag_kind[stage] <= READ_NONE;
      end
    end else begin
      tag_kind[0] <= issue_kind;
      for (int stage = 1; stage < TAG_STAGES; stage++) begin
        tag_kind[stage] <= tag_kind[stage - 1];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    tag_half[0] <= issue_half;
    tag_first[0] <= issue_first;
    tag_last[0] <= issue_last;
    tag_update[0] <= mode == MODE_FIT;
    tag_pass[0] <= pass;
    for (int stage = 1; stage < TAG_STAGES; stage++) begin
      tag_half[stage] <= tag_half[stage - 1];
      tag_first[stage] <= tag_first[stage - 1];
      tag_last[stage] <= tag_last[stage - 1];
      tag_update[stage] <= tag_update[stage - 1];
      tag_pass[stage] <= tag_pass[stage - 1];
    end
  end

  // decode the arriving word
  assign arrive_both = tag_kind[TAG_STAGES - 1] == READ_BOTH;
  assign arrive_ref = tag_kind[TAG_STAGES - 1] == READ_REF;
  assign arrive_obs = tag_kind[TAG_STAGES - 1] == READ_OBS;
  assign arrive_half = tag_half[TAG_STAGES - 1];

  // keep the odd sample or the reference sample of a pair
  always_ff @(posedge clk_core) begin
    if (arrive_both) begin
      hold <= {obs_word[63:56], obs_word[47:40], ref_word[63:56], ref_word[47:40]};
    end else if (arrive_ref) begin
      hold <= arrive_half ? ref_word[63:32] : ref_word[31:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      odd_pending <= 1'b0;
    end else begin
      odd_pending <= arrive_both;
    end
  end

  always_ff @(posedge clk_core) begin
    odd_last <= tag_last[TAG_STAGES - 1];
  end

  // stream the even sample, then the odd one
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= arrive_both || odd_pending;
    end
  end

  always_ff @(posedge clk_core) begin
    if (arrive_both) begin
      corr_first <= tag_first[TAG_STAGES - 1];
      corr_last <= 1'b0;
      corr_pass <= tag_pass[TAG_STAGES - 1];
      corr_ref <= {ref_word[31:24], ref_word[15:8]};
      corr_obs <= {obs_word[31:24], obs_word[15:8]};
    end else if (odd_pending) begin
      corr_first <= 1'b0;
      corr_last <= odd_last;
      corr_ref <= hold[15:0];
      corr_obs <= hold[31:16];
    end
  end

  // load the fit stream only at the end of a divided period
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      pair_valid <= 1'b0;
    end else if (phase[0]) begin
      pair_valid <= arrive_obs;
    end
  end

  always_ff @(posedge clk_core) begin
    if (phase[0] && arrive_obs) begin
      pair_first <= tag_first[TAG_STAGES - 1];
      pair_last <= tag_last[TAG_STAGES - 1];
      pair_update <= tag_update[TAG_STAGES - 1];
      pair_x <= hold;
      pair_y <= arrive_half ? obs_word[63:32] : obs_word[31:0];
    end
  end

  // check the transfer toward clk_div2
  always_ff @(posedge clk_core) begin
    pair_before <= {pair_valid, pair_first, pair_last, pair_update, pair_x, pair_y};
  end

  // Judge the checks only after the reset has acted once, because a
  // register can start at any value before it.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk_core) begin
    if (reset_seen && reset_n && arrive_obs) begin
      pair_phase_check: assert (phase[0]);
    end
    if (reset_seen && reset_n && phase[0]) begin
      pair_hold_check: assert ({pair_valid, pair_first, pair_last, pair_update, pair_x, pair_y} === pair_before);
    end
  end

endmodule
