// -----------------------------------------------------------------------------
// tau_feature_queue.sv : current-feature queue of 128 beats
// -----------------------------------------------------------------------------

module tau_feature_queue
  import tau_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_n,

  // input side
  input  logic         write_valid,
  input  logic [255:0] write_data,
  output logic         write_ready,

  // issue side
  input  logic         rec_valid,
  input  logic         rec_last,
  output logic         beat_ready,

  // current beat, registered at e6
  output logic [255:0] current_data
);

  localparam int ADDRESS_W = $clog2(FQ_DEPTH);

  logic [ADDRESS_W-1:0] tail;
  logic [ADDRESS_W-1:0] head;
  logic [ADDRESS_W:0]   occupied;
  logic [ADDRESS_W:0]   allocated;

  logic [4:2]                read_valid;
  logic [4:2]                read_last;
  logic [4:2][ADDRESS_W-1:0] read_address;

  logic                 free_now;
  logic                 release_now;
  logic [255:0]         read_data;

  assign free_now    = rec_valid & rec_last;
  assign release_now = read_valid[4] & read_last[4];

  // occupancy seen by issue
  assign beat_ready = occupied > {{ADDRESS_W{1'b0}}, free_now};

  // An entry is rewritten only after its last read at e5, so the write side
  // counts allocated entries rather than occupied ones.
  assign write_ready = allocated < (ADDRESS_W + 1)'(FQ_DEPTH);

  // pointers and counts
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tail      <= '0;
      head      <= '0;
      occupied  <= '0;
      allocated <= '0;
    end else begin
      if (write_valid) begin
        tail <= tail + 1'b1;
      end
      if (free_now) begin
        head <= head + 1'b1;
      end
      occupied  <= occupied + (ADDRESS_W + 1)'(write_valid) - (ADDRESS_W + 1)'(free_now);
      allocated <= allocated + (ADDRESS_W + 1)'(write_valid) - (ADDRESS_W + 1)'(release_now);
    end
  end

  // read address pipeline, e2 to e4
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_valid[2] <= 1'b0;
      read_valid[3] <= 1'b0;
      read_valid[4] <= 1'b0;
    end else begin
      read_valid[2] <= rec_valid;
      read_valid[3] <= read_valid[2];
      read_valid[4] <= read_valid[3];
    end
  end

  always_ff @(posedge clk_core) begin
    read_last[2]    <= rec_last;
    read_last[3]    <= read_last[2];
    read_last[4]    <= read_last[3];
    read_address[2] <= head;
    read_address[3] <= read_address[2];
    read_address[4] <= read_address[3];
  end

  // four SRAMs side by side
  tau_queue_ram u_queue_ram0 (
    .clk_core      (clk_core),
    .write_enable  (write_valid),
    .write_address (tail),
    .write_data    (write_data[63:0]),
    .read_enable   (read_valid[4]),
    .read_address  (read_address[4]),
    .read_data     (read_data[63:0])
  );

  tau_queue_ram u_queue_ram1 (
    .clk_core      (clk_core),
    .write_enable  (write_valid),
    .write_address (tail),
    .write_data    (write_data[127:64]),
    .read_enable   (read_valid[4]),
    .read_address  (read_address[4]),
    .read_data     (read_data[127:64])
  );

  tau_queue_ram u_queue_ram2 (
    .clk_core      (clk_core),
    .write_enable  (write_valid),
    .write_address (tail),
    .write_data    (write_data[191:128]),
    .read_enable   (read_valid[4]),
    .read_address  (read_address[4]),
    .read_data     (read_data[191:128])
  );

  tau_queue_ram u_queue_ram3 (
    .clk_core      (clk_core),
    .write_enable  (write_valid),
    .write_address (tail),
    .write_data    (write_data[255:192]),
    .read_enable   (read_valid[4]),
    .read_address  (read_address[4]),
    .read_data     (read_data[255:192])
  );

  // output register at e6
  always_ff @(posedge clk_core) begin
    current_data <= read_data;
  end

  // no write beyond the allocated entries
  // The checks judge nothing until a reset has acted: before that, the
  // registers hold whatever values the simulator started them with. A reset
  // register that merely starts low, or takes a pin that its driver has not
  // yet reset, acts for one edge and may let random inputs in at the next.
  // Only a reset seen at two edges in a row has acted: by the second edge
  // the driver of the pin has itself been reset (the block reset pin in the
  // top, the sequencer's slice reset in a slice), so the reset lasts until
  // that driver releases it.
  logic reset_seen = 1'b0;
  logic checks_on  = 1'b0;

  always_ff @(posedge clk_core) begin
    reset_seen <= !rst_n;
    if (!rst_n && reset_seen) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_n && checks_on) begin
      overflow_check: assert (!(write_valid && !write_ready));
      underflow_check: assert (!(rec_valid && occupied == '0));
    end
  end

endmodule
