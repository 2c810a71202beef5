// Rejection sampler and lane FIFO

module ekd_sampler #(
  parameter int QUOTA = 32768
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             freeze,
  input  logic             scan_en,
  input  logic             candidate_valid,
  input  logic [63:0]      candidate_data,
  output logic             candidate_take,
  input  logic             limb_start,
  input  logic [31:0]      modulus,
  output logic             limb_done,
  output logic [4:0]       fifo_count,
  output logic [1:0][31:0] fifo_head,
  input  logic [1:0]       pop_count
);

  localparam int DEPTH = 16;
  localparam logic [16:0] ONE_LEFT = 17'(QUOTA - 1);
  localparam logic [16:0] TWO_LEFT = 17'(QUOTA - 2);

  logic [31:0]            limb_modulus;
  logic [16:0]            pushed;
  logic                   word_valid;
  logic [63:0]            word;
  logic [1:0]             accept;
  logic [1:0][31:0]       compared;
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic [DEPTH-1:0][31:0] entries;

  // take a word only if the FIFO has room for it and everything in flight
  logic [4:0] in_flight;

  assign in_flight = fifo_count + {3'd0, word_valid, 1'b0} + {4'd0, accept[0]} + {4'd0, accept[1]};
  assign candidate_take = candidate_valid && !limb_done && (in_flight <= 5'(DEPTH - 2));

  // stage A word
  always_ff @(posedge clk) begin
    if (!freeze && candidate_take)
      word <= candidate_data;
  end

  // stage B candidates
  always_ff @(posedge clk) begin
    if (!freeze && word_valid)
      compared <= word;
  end

  // push the earlier candidate first, up to the quota
  logic        push_first;
  logic        push_second;
  logic [1:0]  push_count;
  logic        quota_reached;
  logic [31:0] first_data;

  assign push_first = accept[0] || accept[1];
  assign push_second = accept[0] && accept[1] && (pushed != ONE_LEFT);
  assign push_count = {1'b0, push_first} + {1'b0, push_second};
  assign quota_reached = (push_first && pushed == ONE_LEFT) || (push_second && pushed == TWO_LEFT);
  assign first_data = accept[0] ? compared[0] : compared[1];

  // Compare into stage B, strictly below the modulus.
  // Both stages are emptied on the edge that meets the quota, so nothing of the old limb is pushed later.
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      accept <= 2'b00;
    end else if (!freeze) begin
      word_valid <= candidate_take && !quota_reached;
      accept[0] <= word_valid && !quota_reached && word[31:0] < limb_modulus;
      accept[1] <= word_valid && !quota_reached && word[63:32] < limb_modulus;
    end
  end

  // count pushes against the quota
  always_ff @(posedge clk) begin
    if (rst) begin
      pushed <= 17'd0;
      limb_done <= 1'b0;
    end else if (!freeze) begin
      if (limb_start) begin
        pushed <= 17'd0;
        limb_done <= 1'b0;
      end else begin
        pushed <= pushed + 17'(push_count);
        if (quota_reached)
          limb_done <= 1'b1;
      end
    end
  end

  // latch the new limb's modulus
  always_ff @(posedge clk) begin
    if (!freeze && limb_start)
      limb_modulus <= modulus;
  end

  // write the lane FIFO entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        write_first;
    logic        write_second;
    logic        entry_clk;
    logic [31:0] entry;

    assign write_first = push_first && write_pointer == 4'(i);
    assign write_second = push_second && write_pointer + 4'd1 == 4'(i);

    ekd_clock_gate u_gate (
      .clk        (clk),
      .enable     (!freeze && (write_first || write_second)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= write_first ? first_data : compared[1];

    assign entries[i] = entry;
  end

  assign fifo_head[0] = entries[read_pointer];
  assign fifo_head[1] = entries[read_pointer + 4'd1];

  // FIFO pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      fifo_count <= 5'd0;
    end else if (!freeze) begin
      write_pointer <= write_pointer + 4'(push_count);
      read_pointer <= read_pointer + 4'(pop_count);
      fifo_count <= fifo_count + 5'(push_count) - 5'(pop_count);
    end
  end

endmodule
