// Configuration staging and apply, and status read-back, of one partition.
module rrs_sector_regs
  import rrs_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  // CONFIGURATION WORDS
  input  logic                                cfg_valid,
  input  logic [CFG_ADDR_W-1:0]               cfg_addr,
  input  logic [15:0]                         cfg_data,

  // RUNNING CONFIGURATION
  output logic [SLOTS_PER_SECTOR-1:0]         slot_enable,
  output logic [SLOTS_PER_SECTOR-1:0]         slot_freeze_timing,
  output logic [SLOTS_PER_SECTOR-1:0]         slot_freeze_carrier,
  output logic [SLOTS_PER_SECTOR-1:0]         slot_freeze_gain,
  output logic [SLOTS_PER_SECTOR-1:0][7:0]    slot_delay,
  output logic [SLOTS_PER_SECTOR-1:0][23:0]   slot_frac,
  output logic [SLOTS_PER_SECTOR-1:0][4:0]    slot_kti,
  output logic [SLOTS_PER_SECTOR-1:0][4:0]    slot_ktp,
  output logic [SLOTS_PER_SECTOR-1:0][4:0]    slot_kci,
  output logic [SLOTS_PER_SECTOR-1:0][4:0]    slot_kcp,
  output logic [SLOTS_PER_SECTOR-1:0][4:0]    slot_kg,
  output logic [SLOTS_PER_SECTOR-1:0][15:0]   slot_gain,
  output logic [SLOTS_PER_SECTOR-1:0][31:0]   slot_freq,
  output logic [SLOTS_PER_SECTOR-1:0][15:0]   slot_lock_thr,
  output logic [SLOTS_PER_SECTOR-1:0]         slot_rearm,
  output logic                                apply_pulse,
  output logic [3:0]                          meter_log2,
  output logic                                meter_restart,

  // STATUS SOURCES
  input  logic [SLOTS_PER_SECTOR-1:0][7:0]    sts_flags,
  input  logic [SLOTS_PER_SECTOR-1:0][31:0]   sts_rearm_pos,
  input  logic [SLOTS_PER_SECTOR-1:0][31:0]   sts_rearm_rxtime,
  input  logic [SLOTS_PER_SECTOR-1:0][31:0]   sts_rate,
  input  logic [SLOTS_PER_SECTOR-1:0][31:0]   sts_ifreq,
  input  logic [SLOTS_PER_SECTOR-1:0][15:0]   sts_gain,
  input  logic [SLOTS_PER_SECTOR-1:0][31:0]   sts_pos,
  input  logic                                rx_active,
  input  logic                                tx_active,
  input  logic                                rx_overflow,
  input  logic                                tx_overflow,
  input  logic [31:0]                         power,
  input  logic [7:0]                          power_seq,
  input  logic [31:0]                         rx_stamp,
  input  logic [31:0]                         tx_stamp,

  // STATUS WORDS
  input  logic [STS_ADDR_W-1:0]               sts_addr,
  output logic [15:0]                         sts_data
);

  localparam int SLOTS = SLOTS_PER_SECTOR;

  // RESET VALUES
  localparam logic [7:0]  DELAY_RESET = 8'd64;
  localparam logic [15:0] GAIN_RESET = 16'd16384;
  localparam logic [4:0]  KTI_RESET = 5'd20;
  localparam logic [4:0]  KTP_RESET = 5'd14;
  localparam logic [4:0]  KCI_RESET = 5'd28;
  localparam logic [4:0]  KCP_RESET = 5'd22;
  localparam logic [4:0]  KG_RESET = 5'd24;

  // STAGING
  logic [SLOTS-1:0][3:0]  stage_ctrl;
  logic [SLOTS-1:0][7:0]  stage_delay;
  logic [SLOTS-1:0][23:0] stage_frac;
  logic [SLOTS-1:0][4:0]  stage_kti;
  logic [SLOTS-1:0][4:0]  stage_ktp;
  logic [SLOTS-1:0][4:0]  stage_kci;
  logic [SLOTS-1:0][4:0]  stage_kcp;
  logic [SLOTS-1:0][15:0] stage_gain;
  logic [SLOTS-1:0][4:0]  stage_kg;
  logic [SLOTS-1:0][31:0] stage_freq;
  logic [SLOTS-1:0][15:0] stage_lock_thr;
  logic [3:0]             stage_meter;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SLOTS; s++) begin
        stage_ctrl[s] <= '0;
        stage_delay[s] <= DELAY_RESET;
        stage_frac[s] <= '0;
        stage_kti[s] <= KTI_RESET;
        stage_ktp[s] <= KTP_RESET;
        stage_kci[s] <= KCI_RESET;
        stage_kcp[s] <= KCP_RESET;
        stage_gain[s] <= GAIN_RESET;
        stage_kg[s] <= KG_RESET;
        stage_freq[s] <= '0;
        stage_lock_thr[s] <= '0;
      end
      stage_meter <= '0;
    end else if (cfg_valid) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (cfg_addr[5:4] == 2'(s)) begin
          case (cfg_addr[3:0])
            4'd0: stage_ctrl[s] <= cfg_data[3:0];
            4'd1: stage_delay[s] <= cfg_data[7:0];
            4'd2: stage_frac[s][15:0] <= cfg_data;
            4'd3: stage_frac[s][23:16] <= cfg_data[7:0];
            4'd4: begin
              stage_kti[s] <= cfg_data[4:0];
              stage_ktp[s] <= cfg_data[12:8];
            end
            4'd5: begin
              stage_kci[s] <= cfg_data[4:0];
              stage_kcp[s] <= cfg_data[12:8];
            end
            4'd6: stage_gain[s] <= cfg_data;
            4'd7: stage_kg[s] <= cfg_data[4:0];
            4'd8: stage_freq[s][15:0] <= cfg_data;
            4'd9: stage_freq[s][31:16] <= cfg_data;
            4'd10: stage_lock_thr[s] <= cfg_data;
            default: ;
          endcase
        end
      end
      if (cfg_addr == CFG_METER) begin
        stage_meter <= cfg_data[3:0];
      end
    end
  end

  // APPLY
  logic                 apply;
  logic [SLOTS-1:0][3:0] slot_ctrl;

  assign apply = cfg_valid && cfg_addr == CFG_APPLY;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_ctrl[s] <= '0;
        slot_delay[s] <= DELAY_RESET;
        slot_frac[s] <= '0;
        slot_kti[s] <= KTI_RESET;
        slot_ktp[s] <= KTP_RESET;
        slot_kci[s] <= KCI_RESET;
        slot_kcp[s] <= KCP_RESET;
        slot_gain[s] <= GAIN_RESET;
        slot_kg[s] <= KG_RESET;
        slot_freq[s] <= '0;
        slot_lock_thr[s] <= '0;
      end
      meter_log2 <= '0;
    end else if (apply) begin
      slot_ctrl <= stage_ctrl;
      slot_delay <= stage_delay;
      slot_frac <= stage_frac;
      slot_kti <= stage_kti;
      slot_ktp <= stage_ktp;
      slot_kci <= stage_kci;
      slot_kcp <= stage_kcp;
      slot_gain <= stage_gain;
      slot_kg <= stage_kg;
      slot_freq <= stage_freq;
      slot_lock_thr <= stage_lock_thr;
      meter_log2 <= stage_meter;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_enable[s] = slot_ctrl[s][0];
      slot_freeze_timing[s] = slot_ctrl[s][1];
      slot_freeze_carrier[s] = slot_ctrl[s][2];
      slot_freeze_gain[s] = slot_ctrl[s][3];
    end
  end

  // The pulses come with the new running values, one cycle after the apply word.
  always_ff @(posedge clk) begin
    if (rst) begin
      apply_pulse <= 1'b0;
      slot_rearm <= '0;
      meter_restart <= 1'b0;
    end else begin
      apply_pulse <= apply;
      for (int s = 0; s < SLOTS; s++) begin
        slot_rearm[s] <= apply && stage_ctrl[s][0] && (!slot_ctrl[s][0] || stage_delay[s] != slot_delay[s]);
      end
      meter_restart <= apply && stage_meter != meter_log2;
    end
  end

  // STICKY FLAGS
  logic rx_overflow_flag;
  logic tx_overflow_flag;
  logic config_at_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_overflow_flag <= 1'b0;
      tx_overflow_flag <= 1'b0;
      config_at_reset <= 1'b1;
    end else begin
      rx_overflow_flag <= rx_overflow || (rx_overflow_flag && !apply);
      tx_overflow_flag <= tx_overflow || (tx_overflow_flag && !apply);
      config_at_reset <= config_at_reset && !apply;
    end
  end

  // STATUS SELECT
  // Each pair has its own high-word register, loaded when its low word is read.
  logic [SLOTS-1:0][4:0][15:0] slot_high;
  logic [SLOTS-1:0][4:0]       slot_high_load;
  logic [SLOTS-1:0][4:0][31:0] slot_pair;
  logic [2:0][15:0]            sector_high;
  logic [2:0]                  sector_high_load;
  logic [2:0][31:0]            sector_pair;
  logic [15:0]                 sts_next;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_pair[s][0] = sts_rearm_pos[s];
      slot_pair[s][1] = sts_rearm_rxtime[s];
      slot_pair[s][2] = sts_rate[s];
      slot_pair[s][3] = sts_ifreq[s];
      slot_pair[s][4] = sts_pos[s];
    end
    sector_pair[0] = power;
    sector_pair[1] = rx_stamp;
    sector_pair[2] = tx_stamp;
  end

  always_comb begin
    sts_next = '0;
    slot_high_load = '0;
    sector_high_load = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (sts_addr[5:4] == 2'(s)) begin
        case (sts_addr[3:0])
          4'd0: sts_next = {8'd0, sts_flags[s]};
          4'd1: begin
            sts_next = slot_pair[s][0][15:0];
            slot_high_load[s][0] = 1'b1;
          end
          4'd2: sts_next = slot_high[s][0];
          4'd3: begin
            sts_next = slot_pair[s][1][15:0];
            slot_high_load[s][1] = 1'b1;
          end
          4'd4: sts_next = slot_high[s][1];
          4'd5: begin
            sts_next = slot_pair[s][2][15:0];
            slot_high_load[s][2] = 1'b1;
          end
          4'd6: sts_next = slot_high[s][2];
          4'd7: begin
            sts_next = slot_pair[s][3][15:0];
            slot_high_load[s][3] = 1'b1;
          end
          4'd8: sts_next = slot_high[s][3];
          4'd9: sts_next = sts_gain[s];
          4'd10: begin
            sts_next = slot_pair[s][4][15:0];
            slot_high_load[s][4] = 1'b1;
          end
          4'd11: sts_next = slot_high[s][4];
          default: ;
        endcase
      end
    end
    case (sts_addr)
      STS_SECTOR: sts_next = {11'd0, config_at_reset, tx_overflow_flag, rx_overflow_flag, tx_active, rx_active};
      STS_SECTOR + 6'd1: begin
        sts_next = sector_pair[0][15:0];
        sector_high_load[0] = 1'b1;
      end
      STS_SECTOR + 6'd2: sts_next = sector_high[0];
      STS_SECTOR + 6'd3: sts_next = {8'd0, power_seq};
      STS_SECTOR + 6'd4: begin
        sts_next = sector_pair[1][15:0];
        sector_high_load[1] = 1'b1;
      end
      STS_SECTOR + 6'd5: sts_next = sector_high[1];
      STS_SECTOR + 6'd6: begin
        sts_next = sector_pair[2][15:0];
        sector_high_load[2] = 1'b1;
      end
      STS_SECTOR + 6'd7: sts_next = sector_high[2];
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_high <= '0;
      sector_high <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int p = 0; p < 5; p++) begin
          if (slot_high_load[s][p]) begin
            slot_high[s][p] <= slot_pair[s][p][31:16];
          end
        end
      end
      for (int p = 0; p < 3; p++) begin
        if (sector_high_load[p]) begin
          sector_high[p] <= sector_pair[p][31:16];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    sts_data <= sts_next;
  end

endmodule
