// Core side of one ingress stream, from the FIFO read port to one sample per cycle.
module rrs_core_stream (
  input  logic        clk,
  input  logic        hold,
  input  logic        fifo_empty,
  output logic        fifo_read,
  input  logic [65:0] fifo_data,         // {start, fill, data}
  input  logic [31:0] start_stamp,       // link-side register, stable while its start word is read
  input  logic        overflow_toggle,
  output logic        overflow_echo,
  output logic        overflow,          // one cycle per overflow event
  output logic        sample_valid,
  output logic        sample_fill,
  output logic        sample_start,
  output logic [31:0] sample_data,
  output logic [31:0] stamp,
  output logic        active,
  output logic        busy
);

  // WORD REGISTER
  logic        word_valid;
  logic        word_high;  // low sample already sent
  logic        word_start;
  logic        word_fill;
  logic [63:0] word_data;

  assign fifo_read = !hold && !fifo_empty && (!word_valid || word_high);

  always_ff @(posedge clk) begin
    if (hold) begin
      word_valid <= 1'b0;
      word_high <= 1'b0;
    end else if (fifo_read) begin
      word_valid <= 1'b1;
      word_high <= 1'b0;
    end else begin
      word_valid <= word_valid && !word_high;
      word_high <= word_valid && !word_high;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      word_start <= fifo_data[65];
      word_fill <= fifo_data[64];
      word_data <= fifo_data[63:0];
    end
  end

  // SAMPLE REGISTER
  logic start_sample;

  assign start_sample = word_valid && word_start && !word_high;

  always_ff @(posedge clk) begin
    if (hold) begin
      sample_valid <= 1'b0;
      sample_start <= 1'b0;
    end else begin
      sample_valid <= word_valid;
      sample_start <= start_sample;
    end
  end

  always_ff @(posedge clk) begin
    sample_fill <= word_fill;
    sample_data <= word_high ? word_data[63:32] : word_data[31:0];
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      stamp <= '0;
    end else if (start_sample) begin
      stamp <= start_stamp;
    end
  end

  // ACTIVITY
  logic [6:0] fill_count;  // consecutive fill words read

  always_ff @(posedge clk) begin
    if (hold) begin
      active <= 1'b0;
      fill_count <= '0;
    end else if (fifo_read && !fifo_data[64]) begin
      active <= 1'b1;
      fill_count <= '0;
    end else if (fifo_read && active) begin
      active <= fill_count != 7'd127;
      fill_count <= fill_count + 7'd1;
    end
  end

  assign busy = !fifo_empty || word_valid || sample_valid || active;

  // OVERFLOW EVENTS
  logic overflow_last;

  rrs_sync u_toggle_sync (
    .clk      (clk),
    .async_in (overflow_toggle),
    .sync_out (overflow_echo)
  );

  always_ff @(posedge clk) begin
    overflow_last <= overflow_echo;
  end

  assign overflow = !hold && overflow_echo != overflow_last;

endmodule
