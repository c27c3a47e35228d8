// In-order FIFO of bus words in front of the crossbar bus.
// Two words can enter in one cycle, the stream word first and then a descriptor.
// The head is held in two registers, one for the case that it is popped and one for the case
// that it is not, and a flop of pop picks between them. So the logic behind the head starts at
// flops and not at the read multiplexer, and pop, which the lookup response drives late in the
// cycle, reaches only one flop.
module ing_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 71
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             write_first,
  input  logic [WIDTH-1:0] first_entry,
  input  logic             write_second,
  input  logic [WIDTH-1:0] second_entry,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry,
  input  logic             pop
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]      entries [DEPTH];
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS:0]   count;
  logic [INDEX_BITS-1:0] second_index;
  logic [INDEX_BITS-1:0] after_index;
  logic [WIDTH-1:0]      arrival;
  logic [WIDTH-1:0]      head_after_pop;
  logic [WIDTH-1:0]      head_kept;
  logic [WIDTH-1:0]      head_popped;
  logic [WIDTH-1:0]      head_held;
  logic                  popped;

  assign second_index = write_first ? write_index + 1'b1 : write_index;

  // Next head: the entry behind the head, or the first word written in this cycle
  assign after_index = read_index + 1'b1;
  assign arrival = write_first ? first_entry : second_entry;
  assign head_after_pop = count > (INDEX_BITS + 1)'(1) ? entries[after_index] : arrival;
  assign head_kept = count != '0 ? head_entry : arrival;

  always_ff @(posedge clk) begin
    head_popped <= head_after_pop;
    head_held <= head_kept;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popped <= 1'b0;
    end else begin
      popped <= pop;
    end
  end

  assign head_entry = popped ? head_popped : head_held;

  always_ff @(posedge clk) begin
    if (write_first) begin
      entries[write_index] <= first_entry;
    end
    if (write_second) begin
      entries[second_index] <= second_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      // The reassembly stream cannot be held back, so the depth must cover the longest wait
      assert (count + (INDEX_BITS + 1)'(write_first) + (INDEX_BITS + 1)'(write_second)
              <= (INDEX_BITS + 1)'(DEPTH) + (INDEX_BITS + 1)'(pop));
      assert ((INDEX_BITS + 1)'(pop) <= count);
      read_index <= read_index + INDEX_BITS'(pop);
      write_index <= write_index + INDEX_BITS'(write_first) + INDEX_BITS'(write_second);
      count <= count + (INDEX_BITS + 1)'(write_first) + (INDEX_BITS + 1)'(write_second)
               - (INDEX_BITS + 1)'(pop);
    end
  end

  assign head_valid = count != '0;

endmodule
