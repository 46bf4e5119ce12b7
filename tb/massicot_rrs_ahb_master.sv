// AHB-Lite master with data-phase checks and a stand-in for a second slave on the bus.
module massicot_rrs_ahb_master (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  timeunit 1ns;
  timeprecision 1fs;

  import massicot_rrs_tb_pkg::*;

  ahb_op_t     address_op;
  int          address_id;
  bit          address_busy;
  ahb_op_t     data_op;
  int          data_id;
  bit          data_busy;
  int          data_waits;
  bit          error_first;
  int          other_left;
  int          reset_left;
  int          reset_length;

  bit          trace;
  logic        other_phase;   // data phase belongs to the stand-in slave
  logic        other_ready;

  assign hready = other_phase ? other_ready : hreadyout;

  initial begin
    trace = $test$plusargs("ahb_trace");
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    other_phase = 1'b0;
    other_ready = 1'b1;
    address_busy = 0;
    data_busy = 0;
    reset_left = 0;
    ahb_reset_request = 0;
    ahb_next_id = 0;
    ahb_in_reset = 0;
  end

  // BUS
  function automatic void finish(bit error, logic [31:0] rdata);
    ahb_result_t result;
    int delay_wait;
    result.aborted = 0;
    result.error = error;
    result.rdata = rdata;
    result.waits = data_waits;
    result.done_at = $realtime;
    // A SLOT_DELAY write takes one wait state, because its range check reads
    // the write data and the AHB budgets leave no time for it in the same cycle.
    delay_wait = (data_op.write && data_op.addr[11:8] == 4'h1 && data_op.addr[4:0] == 5'h04) ? 1 : 0;
    if (data_op.sel && data_op.trans[1]) begin
      if (error != data_op.error) begin
        fail($sformatf("AHB %s 0x%03h: response %s, expected %s", data_op.write ? "write" : "read",
                       data_op.addr, error ? "ERROR" : "OKAY", data_op.error ? "ERROR" : "OKAY"));
      end else if (error && data_op.max_waits >= 0 && data_waits != 1 + delay_wait) begin
        fail($sformatf("AHB %s 0x%03h: ERROR took %0d cycles, expected %0d", data_op.write ? "write" : "read",
                       data_op.addr, data_waits + 1, 2 + delay_wait));
      end else if (!error && (data_waits < data_op.min_waits + delay_wait
                              || (data_op.max_waits >= 0 && data_waits > data_op.max_waits + delay_wait))) begin
        fail($sformatf("AHB %s 0x%03h: %0d wait states, expected %0d to %0d", data_op.write ? "write" : "read",
                       data_op.addr, data_waits, data_op.min_waits + delay_wait, data_op.max_waits + delay_wait));
      end else if (!error && !data_op.write && data_op.check_data
                   && ((rdata ^ data_op.rdata) & data_op.rmask) != 0) begin
        fail($sformatf("AHB read 0x%03h: data %08h, expected %08h (mask %08h)", data_op.addr, rdata,
                       data_op.rdata, data_op.rmask));
      end
    end else if (data_op.sel && (error || data_waits != 0)) begin
      fail($sformatf("AHB %s transfer at 0x%03h: not a zero-wait OKAY", data_op.trans == HTRANS_BUSY ? "BUSY" : "IDLE",
                     data_op.addr));
    end
    if (trace) begin
      $display("[%0.1f] AHB %s%s 0x%03h size %0d: %s, %0d waits, data %08h", $realtime, data_op.write ? "W" : "R",
               data_op.sel ? "" : " (other)", data_op.addr, data_op.size, error ? "ERROR" : "OKAY", data_waits,
               data_op.write ? data_op.wdata : rdata);
    end
    ahb_results[data_id] = result;
  endfunction

  function automatic void abandon();
    ahb_result_t result;
    result.aborted = 1;
    result.error = 0;
    result.rdata = 0;
    result.waits = 0;
    result.done_at = $realtime;
    if (data_busy) begin
      ahb_results[data_id] = result;
    end
    if (address_busy) begin
      ahb_results[address_id] = result;
    end
    data_busy = 0;
    address_busy = 0;
  endfunction

  task automatic drive_address();
    if (ahb_queue.size() > 0) begin
      address_op = ahb_queue.pop_front();
      address_id = ahb_queue_ids.pop_front();
      address_busy = 1;
      hsel <= address_op.sel;
      haddr <= address_op.addr;
      htrans <= address_op.trans;
      hwrite <= address_op.write;
      hsize <= address_op.size;
    end else begin
      address_busy = 0;
      hsel <= 1'b0;
      htrans <= HTRANS_IDLE;
      hwrite <= 1'b0;
    end
  endtask

  always @(posedge hclk) begin
    bit ready;
    ready = hready;

    // RESET
    if (ahb_reset_request > 0) begin
      abandon();
      reset_left = ahb_reset_request;
      reset_length = ahb_reset_request;
      ahb_reset_request = 0;
      hresetn <= 1'b0;
      hsel <= 1'b0;
      htrans <= HTRANS_IDLE;
      other_phase <= 1'b0;
      other_ready <= 1'b1;
    end else if (reset_left > 0) begin
      // The reset acts at the first edge, the ports are judged from the second.
      if (reset_left < reset_length && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail("AHB: hreadyout low or hresp high while hresetn is asserted");
      end
      reset_left--;
      if (reset_left == 0) begin
        hresetn <= 1'b1;
        drive_address();
      end
    end else if (hresetn !== 1'b1) begin
      hsel <= 1'b0;
      htrans <= HTRANS_IDLE;
    end else begin

      // DATA PHASE
      if (data_busy && !data_op.sel) begin
        if (hresp !== 1'b0) begin
          fail("AHB: hresp high during another slave's data phase");
        end
        if (ready) begin
          finish(0, 0);
          data_busy = 0;
        end else begin
          data_waits++;
          other_left--;
          other_ready <= (other_left == 0);
        end
      end else if (data_busy) begin
        if (!ready) begin
          if (hresp === 1'b1) begin
            if (error_first) begin
              fail($sformatf("AHB 0x%03h: ERROR first cycle repeated", data_op.addr));
            end
            error_first = 1;
          end else if (error_first) begin
            fail($sformatf("AHB 0x%03h: ERROR first cycle followed by OKAY", data_op.addr));
          end
          data_waits++;
        end else begin
          if (hresp === 1'b1 && !error_first) begin
            fail($sformatf("AHB 0x%03h: ERROR without its first cycle", data_op.addr));
          end
          if (hresp !== 1'b1 && error_first) begin
            fail($sformatf("AHB 0x%03h: ERROR first cycle followed by OKAY", data_op.addr));
          end
          finish(hresp === 1'b1, hrdata);
          data_busy = 0;
        end
      end else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail("AHB: slave not ready or not OKAY outside a data phase");
      end

      // ADDRESS PHASE
      if (ready) begin
        if (address_busy) begin
          data_op = address_op;
          data_id = address_id;
          data_busy = 1;
          data_waits = 0;
          error_first = 0;
          hwdata <= address_op.write ? address_op.wdata : 32'hDEAD_BEEF;
          other_phase <= !address_op.sel;
          other_left = address_op.other_waits;
          other_ready <= (address_op.other_waits == 0);
        end else begin
          other_phase <= 1'b0;
          other_ready <= 1'b1;
        end
        drive_address();
      end
    end
    ahb_in_reset = reset_left > 0;
    -> hclk_tick;
  end

endmodule
