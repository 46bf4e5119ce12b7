// Link side of one ingress stream, from the link port to the FIFO write port.
module rrs_link_stream (
  input  logic        clk,
  input  logic        hold,              // aligned with the input register
  input  logic [31:0] link_time,         // aligned with the input register
  input  logic        lnk_valid,
  input  logic [63:0] lnk_data,
  input  logic        fifo_full,
  output logic        fifo_write,
  output logic [65:0] fifo_data,         // {start, fill, data}
  output logic [31:0] start_stamp,
  output logic        active,
  output logic        overflow_toggle,
  input  logic        overflow_echo      // core side's copy of the toggle
);

  // INPUT REGISTER
  logic        word_valid;
  logic [63:0] word_data;

  always_ff @(posedge clk) begin
    word_valid <= lnk_valid;
    word_data <= lnk_data;
  end

  // ACTIVITY
  logic       carry;
  logic       start;
  logic [6:0] fill_count;  // consecutive fill words carried

  assign carry = !hold && (word_valid || active);
  assign start = word_valid && !active;

  always_ff @(posedge clk) begin
    if (hold) begin
      active <= 1'b0;
      fill_count <= '0;
    end else if (word_valid) begin
      active <= 1'b1;
      fill_count <= '0;
    end else if (active) begin
      active <= fill_count != 7'd127;
      fill_count <= fill_count + 7'd1;
    end
  end

  // FIFO WRITE
  logic drop;

  assign fifo_write = carry && !fifo_full;
  assign drop = carry && fifo_full;
  assign fifo_data = {start, !word_valid, word_data & {64{word_valid}}};

  // A start word that is dropped leaves the stamp alone, so an older start
  // word still in the FIFO keeps its own stamp.
  always_ff @(posedge clk) begin
    if (fifo_write && start) begin
      start_stamp <= link_time;
    end
  end

  // OVERFLOW EVENTS
  // The toggle flips again only after the core side has echoed the last flip,
  // so no event is lost while the partition clock is stopped. Drops in the
  // meantime are kept as one pending event.
  logic overflow_seen;
  logic overflow_pending;

  rrs_sync u_echo_sync (
    .clk      (clk),
    .async_in (overflow_echo),
    .sync_out (overflow_seen)
  );

  always_ff @(posedge clk) begin
    if (hold) begin
      overflow_toggle <= 1'b0;
      overflow_pending <= 1'b0;
    end else if ((drop || overflow_pending) && overflow_seen == overflow_toggle) begin
      overflow_toggle <= !overflow_toggle;
      overflow_pending <= 1'b0;
    end else if (drop) begin
      overflow_pending <= 1'b1;
    end
  end

endmodule
