// Arbon-EKD top level

module arbon_ekd #(
  parameter int NUM_EXPANDERS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [7:0]   out_tag,
  output logic         status_error,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  localparam int NE = NUM_EXPANDERS;
  localparam int FREEZE_READER = 0;
  localparam int FREEZE_WRITER = 1;
  localparam int FREEZE_EXPANDER = 2;
  localparam int FREEZE_SAMPLER = 2 + NE;
  localparam int FREEZE_COPIES = 2 + 2 * NE;

  // tie scan outputs low until insertion
  assign scan_out = '0;

  // reset pipeline, one second-stage copy a unit

  logic          reset_sample;
  logic          cmd_rst;
  logic          fetch_rst;
  logic [NE-1:0] expander_rst;
  logic [NE-1:0] sampler_rst;
  logic          writer_rst;
  logic          reader_rst;
  logic          out_rst;

  always_ff @(posedge clk)
    reset_sample <= !rst_n;

  (* keep *)
  always_ff @(posedge clk)
    cmd_rst <= reset_sample;

  (* keep *)
  always_ff @(posedge clk)
    fetch_rst <= reset_sample;

  (* keep *)
  always_ff @(posedge clk)
    writer_rst <= reset_sample;

  (* keep *)
  always_ff @(posedge clk)
    reader_rst <= reset_sample;

  (* keep *)
  always_ff @(posedge clk)
    out_rst <= reset_sample;

  for (genvar lane = 0; lane < NE; lane++) begin : g_lane_reset
    (* keep *)
    always_ff @(posedge clk)
      expander_rst[lane] <= reset_sample;

    (* keep *)
    always_ff @(posedge clk)
      sampler_rst[lane] <= reset_sample;
  end

  // command decoder and modulus table

  logic [1:0]         slot_valid;
  logic [1:0][39:0]   slot_base;
  logic [1:0][5:0]    slot_level;
  logic [1:0][7:0]    slot_digit;
  logic [1:0][255:0]  slot_seed;
  logic               slot_release;
  logic [5:0]         ordinary_limbs;
  logic [5:0]         special_limbs;
  logic               table_load;
  logic [47:0][31:0]  table_moduli;
  logic [NE-1:0][5:0] limb_index;
  logic [NE-1:0][31:0] modulus;

  ekd_cmd u_cmd (
    .clk(clk),
    .rst(cmd_rst),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .status_error(status_error),
    .slot_valid(slot_valid),
    .slot_base(slot_base),
    .slot_level(slot_level),
    .slot_digit(slot_digit),
    .slot_seed(slot_seed),
    .slot_release(slot_release),
    .ordinary_limbs(ordinary_limbs),
    .special_limbs(special_limbs),
    .table_load(table_load),
    .table_moduli(table_moduli)
  );

  ekd_modulus_table #(
    .READ_PORTS(NE)
  ) u_table (
    .clk(clk),
    .scan_en(scan_en),
    .table_load(table_load),
    .table_moduli(table_moduli),
    .read_index(limb_index),
    .read_modulus(modulus)
  );

  // b fetch

  logic         credit_return;
  logic         b_beat_valid;
  logic [127:0] b_beat_data;
  logic         b_beat_error;

  ekd_fetch u_fetch (
    .clk(clk),
    .rst(fetch_rst),
    .rst_n(rst_n),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .slot_valid(slot_valid),
    .slot_base(slot_base),
    .slot_level(slot_level),
    .ordinary_limbs(ordinary_limbs),
    .special_limbs(special_limbs),
    .credit_return(credit_return),
    .beat_valid(b_beat_valid),
    .beat_data(b_beat_data),
    .beat_error(b_beat_error)
  );

  // mask lanes

  logic [FREEZE_COPIES-1:0]  freeze;
  logic [NE-1:0]             limb_start;
  logic [NE-1:0]             limb_done;
  logic [NE-1:0]             candidate_valid;
  logic [NE-1:0][63:0]       candidate_data;
  logic [NE-1:0]             candidate_take;
  logic [NE-1:0][4:0]        fifo_count;
  logic [NE-1:0][1:0][31:0]  fifo_head;
  logic [NE-1:0][1:0]        pop_count;

  for (genvar lane = 0; lane < NE; lane++) begin : g_lane
    ekd_expander #(
      .LANE(lane),
      .NUM_EXPANDERS(NE)
    ) u_expander (
      .clk(clk),
      .rst(expander_rst[lane]),
      .freeze(freeze[FREEZE_EXPANDER + lane]),
      .scan_en(scan_en),
      .slot_valid(slot_valid),
      .slot_seed(slot_seed),
      .slot_digit(slot_digit),
      .slot_level(slot_level),
      .ordinary_limbs(ordinary_limbs),
      .special_limbs(special_limbs),
      .limb_index(limb_index[lane]),
      .limb_start(limb_start[lane]),
      .candidate_valid(candidate_valid[lane]),
      .candidate_data(candidate_data[lane]),
      .candidate_take(candidate_take[lane]),
      .limb_done(limb_done[lane])
    );

    ekd_sampler #(
      .QUOTA(int'(ekd_pkg::lane_quota(lane, NE)))
    ) u_sampler (
      .clk(clk),
      .rst(sampler_rst[lane]),
      .freeze(freeze[FREEZE_SAMPLER + lane]),
      .scan_en(scan_en),
      .candidate_valid(candidate_valid[lane]),
      .candidate_data(candidate_data[lane]),
      .candidate_take(candidate_take[lane]),
      .limb_start(limb_start[lane]),
      .modulus(modulus[lane]),
      .limb_done(limb_done[lane]),
      .fifo_count(fifo_count[lane]),
      .fifo_head(fifo_head[lane]),
      .pop_count(pop_count[lane])
    );
  end

  // tile buffers

  logic               read_enable;
  logic               read_bank;
  logic [4:0]         read_row;
  logic [4:0]         read_column;
  logic               bank_release;
  logic               release_bank;
  logic [1:0]         b_full;
  logic [1:0]         mask_full;
  logic [1:0]         b_error;
  logic [7:0]         sram_clock_enable;
  logic [7:0]         sram_chip_enable;
  logic [7:0]         sram_write_enable;
  logic [7:0][7:0]    sram_address;
  logic [7:0][63:0]   sram_write_data;
  logic [7:0][63:0]   sram_read_data;

  ekd_writer #(
    .NUM_EXPANDERS(NE)
  ) u_writer (
    .clk(clk),
    .rst(writer_rst),
    .freeze(freeze[FREEZE_WRITER]),
    .scan_en(scan_en),
    .beat_valid(b_beat_valid),
    .beat_data(b_beat_data),
    .beat_error(b_beat_error),
    .fifo_count(fifo_count),
    .fifo_head(fifo_head),
    .pop_count(pop_count),
    .read_enable(read_enable),
    .read_bank(read_bank),
    .read_row(read_row),
    .read_column(read_column),
    .bank_release(bank_release),
    .release_bank(release_bank),
    .b_full(b_full),
    .mask_full(mask_full),
    .b_error(b_error),
    .sram_clock_enable(sram_clock_enable),
    .sram_chip_enable(sram_chip_enable),
    .sram_write_enable(sram_write_enable),
    .sram_address(sram_address),
    .sram_write_data(sram_write_data)
  );

  ekd_sram u_sram [7:0] (
    .clk(clk),
    .clock_enable(sram_clock_enable),
    .scan_en(scan_en),
    .chip_enable(sram_chip_enable),
    .write_enable(sram_write_enable),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  // reader and output stream

  logic         read_beat_valid;
  logic [127:0] read_beat_data;
  logic [7:0]   read_beat_tag;

  ekd_reader u_reader (
    .clk(clk),
    .rst(reader_rst),
    .freeze(freeze[FREEZE_READER]),
    .slot_valid(slot_valid),
    .slot_level(slot_level),
    .ordinary_limbs(ordinary_limbs),
    .special_limbs(special_limbs),
    .b_full(b_full),
    .mask_full(mask_full),
    .b_error(b_error),
    .read_enable(read_enable),
    .read_bank(read_bank),
    .read_row(read_row),
    .read_column(read_column),
    .bank_release(bank_release),
    .release_bank(release_bank),
    .credit_return(credit_return),
    .slot_release(slot_release),
    .sram_read_data(sram_read_data),
    .beat_valid(read_beat_valid),
    .beat_data(read_beat_data),
    .beat_tag(read_beat_tag)
  );

  ekd_out #(
    .FREEZE_COPIES(FREEZE_COPIES)
  ) u_out (
    .clk(clk),
    .rst(out_rst),
    .rst_n(rst_n),
    .beat_valid(read_beat_valid),
    .beat_data(read_beat_data),
    .beat_tag(read_beat_tag),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_tag(out_tag),
    .freeze(freeze)
  );

endmodule
