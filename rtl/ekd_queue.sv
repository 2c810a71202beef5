// Two-entry queue

module ekd_queue #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [1:0]       count,
  output logic [WIDTH-1:0] head
);

  logic [1:0][WIDTH-1:0] entries;
  logic                  write_pointer;
  logic                  read_pointer;

  assign head = entries[read_pointer];

  // store a pushed entry
  always_ff @(posedge clk) begin
    if (push)
      entries[write_pointer] <= push_data;
  end

  // step pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push)
        write_pointer <= ~write_pointer;
      if (pop)
        read_pointer <= ~read_pointer;
      count <= count + 2'(push) - 2'(pop);
    end
  end

endmodule
