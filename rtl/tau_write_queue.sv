// -----------------------------------------------------------------------------
// tau_write_queue.sv : fill-write queue of one bank
// -----------------------------------------------------------------------------

module tau_write_queue
  import tau_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        push,
  input  logic [7:0]  push_word,
  input  logic [31:0] push_data,
  input  logic        pop,
  output logic [7:0]  head_word,
  output logic [31:0] head_data
);

  localparam int POINTER_W = $clog2(WQ_DEPTH);
  localparam int COUNT_W   = $clog2(WQ_DEPTH + 1);

  logic [7:0]           entry_word [WQ_DEPTH];
  logic [31:0]          entry_data [WQ_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (push) begin
      entry_word[write_pointer] <= push_word;
      entry_data[write_pointer] <= push_data;
    end
  end

  assign head_word = entry_word[read_pointer];
  assign head_data = entry_data[read_pointer];

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      if (write_pointer == POINTER_W'(WQ_DEPTH - 1)) begin
        write_pointer <= '0;
      end else begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      if (read_pointer == POINTER_W'(WQ_DEPTH - 1)) begin
        read_pointer <= '0;
      end else begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Occupancy checks
  // ---------------------------------------------------------------------------

  // The count feeds only the assertions, so synthesis removes it. A push
  // into a full queue is legal in the cycle that pops it.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // The checks judge nothing until the sequencer has reset the slice. Until
  // rst_n has reset the top, the slice clock and reset pin are as random as
  // the registers, and may reset the slice for a few edges and then let
  // random commands in. The sequencer's RESET holds the reset for eight
  // edges in a row, so the checks start after eight.
  localparam int RESET_EDGES = 8;

  logic [3:0] reset_edges = '0;
  logic       checks_on   = 1'b0;

  always_ff @(posedge clk_core) begin
    if (rst_n) begin
      reset_edges <= '0;
    end else if (reset_edges < 4'(RESET_EDGES)) begin
      reset_edges <= reset_edges + 4'd1;
    end
    if (!rst_n && reset_edges >= 4'(RESET_EDGES - 1)) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk_core) begin
    if (rst_n && checks_on) begin
      assert (!(pop && count == '0))
        else $error("pop of an empty write queue");
      assert (!(push && !pop && count == COUNT_W'(WQ_DEPTH)))
        else $error("push into a full write queue");
    end
  end

endmodule
