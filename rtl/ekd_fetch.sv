// Fetch controller

module ekd_fetch
  import ekd_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                rst_n,

  output logic                axi_arvalid,
  input  logic                axi_arready,
  output logic [39:0]         axi_araddr,
  output logic [7:0]          axi_arlen,
  output logic [2:0]          axi_arsize,
  output logic [1:0]          axi_arburst,
  input  logic                axi_rvalid,
  output logic                axi_rready,
  input  logic [127:0]        axi_rdata,
  input  logic [1:0]          axi_rresp,
  input  logic                axi_rlast,

  input  logic [1:0]          slot_valid,
  input  logic [1:0][39:0]    slot_base,
  input  logic [1:0][5:0]     slot_level,
  input  logic [5:0]          ordinary_limbs,
  input  logic [5:0]          special_limbs,

  input  logic                credit_return,
  output logic                beat_valid,
  output logic [127:0]        beat_data,
  output logic                beat_error
);

  // Credits count whole bursts, 16 beats each, so the 512 beats
  // after reset are 32 and a returned bank gives 16.
  localparam logic [5:0] RESET_CREDITS = 6'd32;
  localparam logic [5:0] BANK_CREDITS = 6'd16;

  // Limb walk position

  logic        slot_pointer;
  logic        walk_active;
  logic [5:0]  limb;
  logic [9:0]  block;
  logic [39:12] walk_base;
  logic [5:0]  walk_level;
  logic [5:0]  walk_ordinary;
  logic [5:0]  walk_special;
  logic        start;
  logic        step;
  logic        limb_end;
  logic        slot_end;
  logic        next_valid;

  assign start = !walk_active && slot_valid[slot_pointer];
  assign step = walk_active && !next_valid;
  assign limb_end = block == 10'h3ff;
  assign slot_end = limb_end && last_limb(limb, walk_level, walk_ordinary, walk_special);

  // Latch the slot parameters
  // Bits 11:0 of an accepted base are zero, so only 39:12 are kept.

  logic [39:0] selected_base;

  assign selected_base = slot_base[slot_pointer];

  always_ff @(posedge clk) begin
    if (start) begin
      walk_base <= selected_base[39:12];
      walk_level <= slot_level[slot_pointer];
      walk_ordinary <= ordinary_limbs;
      walk_special <= special_limbs;
    end
  end

  // Step through bursts, tiles and limbs

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_pointer <= 1'b0;
      walk_active <= 1'b0;
      limb <= 6'd0;
      block <= 10'd0;
    end else if (start) begin
      walk_active <= 1'b1;
    end else if (step) begin
      block <= block + 10'd1;
      if (slot_end) begin
        walk_active <= 1'b0;
        slot_pointer <= ~slot_pointer;
        limb <= 6'd0;
      end else if (limb_end) begin
        limb <= next_limb(limb, walk_level, walk_ordinary);
      end
    end
  end

  // Precompute the burst address

  logic [39:8] next_address;
  logic        issue;

  always_ff @(posedge clk) begin
    if (step) begin
      next_address[39:12] <= walk_base + {16'd0, limb, block[9:4]};
      next_address[11:8] <= block[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      next_valid <= 1'b0;
    else if (step)
      next_valid <= 1'b1;
    else if (issue)
      next_valid <= 1'b0;
  end

  // Credit loop

  logic [5:0] credits;
  logic [1:0] queue_count;

  assign issue = next_valid && credits != 6'd0 && queue_count != 2'd2;

  always_ff @(posedge clk) begin
    if (rst)
      credits <= RESET_CREDITS;
    else
      credits <= credits + (credit_return ? BANK_CREDITS : 6'd0) - 6'(issue);
  end

  // Address queue

  logic [39:8] queue_head;
  logic        address_load;
  logic        pop;

  assign address_load = !axi_arvalid || axi_arready;
  assign pop = address_load && queue_count != 2'd0;

  ekd_queue #(
    .WIDTH(32)
  ) u_queue (
    .clk(clk),
    .rst(rst),
    .push(issue),
    .push_data(next_address),
    .pop(pop),
    .count(queue_count),
    .head(queue_head)
  );

  // Address output register

  logic [39:8] request_address;

  always_ff @(posedge clk) begin
    if (!rst_n || rst)
      axi_arvalid <= 1'b0;
    else if (address_load)
      axi_arvalid <= queue_count != 2'd0;
  end

  always_ff @(posedge clk) begin
    if (address_load)
      request_address <= queue_head;
  end

  assign axi_araddr = {request_address, 8'h00};
  assign axi_arlen = 8'(BURST_BEATS - 1);
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'd1;

  // Read data register
  // The beats of a tile are counted downstream, so axi_rlast is not read.

  always_ff @(posedge clk) begin
    if (!rst_n || rst)
      axi_rready <= 1'b0;
    else
      axi_rready <= 1'b1;
  end

  always_ff @(posedge clk) begin
    beat_valid <= axi_rvalid && axi_rready;
    beat_data <= axi_rdata;
    beat_error <= axi_rresp[1];
  end

endmodule
