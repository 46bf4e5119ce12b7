// Ring memory of one transmit stream with its write times and read return register.
module rrs_ring (
  input  logic        clk,
  input  logic        rst_n,

  // TRANSMIT STREAM
  input  logic [31:0] sample_data,
  input  logic        sample_valid,
  input  logic        sample_start,
  input  logic [31:0] sample_stamp,

  // SLOT PORT
  input  logic [6:0]  ring_raddr,
  input  logic        ring_ren,
  output logic [63:0] ring_rdata,
  output logic        ring_rvalid,
  output logic [31:0] ring_wtime,
  output logic [31:0] ring_stime
);

  logic [31:0] transmit_time;
  logic [31:0] sample_time;
  logic [63:0] write_mask;
  logic [63:0] read_word;
  logic        read_issued;

  // WRITE SIDE
  assign sample_time = sample_start ? {sample_stamp[30:0], 1'b0} : transmit_time;
  assign write_mask = sample_time[0] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

  // The time after a start sample is formed without a carry, so that the
  // increment starts at the register and not behind the start select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transmit_time <= '0;
      ring_wtime <= '0;
      ring_stime <= '0;
    end else if (sample_valid) begin
      transmit_time <= sample_start ? {sample_stamp[30:0], 1'b1} : transmit_time + 32'd1;
      ring_wtime <= sample_time;
      if (sample_start) begin
        ring_stime <= sample_time;
      end
    end
  end

  // MEMORY
  // The read port is driven straight from the partition so that the arm
  // crossing is the only path into the macro's address latch.
  rrs_ring_ram u_ram (
    .clk   (clk),
    .raddr (ring_raddr),
    .ren   (ring_ren),
    .rdata (read_word),
    .waddr (sample_time[7:1]),
    .wen   (sample_valid),
    .wmask (write_mask),
    .wdata ({sample_data, sample_data})
  );

  // READ RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      ring_rvalid <= 1'b0;
    end else begin
      read_issued <= ring_ren;
      ring_rvalid <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    ring_rdata <= read_word;
  end

endmodule
