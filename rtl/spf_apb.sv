// APB3 register slave and the crossings to the core
//
// Configuration registers live on pclk and cross to the core as held data,
// qualified by an update toggle that flips after every configuration write and
// in the first cycle out of an APB reset. The core loads the held registers
// only when the synchronized toggle changes, in a core reset too, so its copy
// needs no reload when that reset ends. While both resets are sampled low
// together, as at power-up, the copy takes the defaults. Counter snapshots and
// memory BIST starts are request levels that the core answers with acknowledge
// levels, and held core data is read only while it is stable. Counter reads
// wait during a snapshot, and the BIST status reads 0 while a test runs.
module spf_apb
  import spf_pkg::*;
(
  // APB
  input  logic                          pclk,
  input  logic                          apb_reset_n,
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [11:0]                   apb_paddr,
  input  logic [31:0]                   apb_pwdata,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,

  // configuration in the core domain
  input  logic                          clk,
  input  logic                          full_reset,
  output spf_cfg_t                      cfg,

  // counter snapshot
  output logic                          snapshot_request,
  input  logic                          snapshot_ack,
  input  logic [NUM_COUNTERS-1:0][31:0] snapshot,
  input  logic                          snapshot_valid,

  // memory BIST
  output logic                          mbist_request,
  input  logic                          mbist_ack,
  input  logic                          mbist_done,
  input  logic                          mbist_pass,
  input  logic [7:0]                    mbist_fail,
  input  logic [2:0]                    mbist_first_macro,
  input  logic [6:0]                    mbist_first_row,
  output logic                          mbist_inject,
  output logic [2:0]                    mbist_inject_macro,
  output logic [6:0]                    mbist_inject_row,

  input  logic                          scan_en
);

  localparam logic [31:0] ID_VALUE = 32'h5350_4601;

  // address decode
  logic       select_id;
  logic       select_ctrl;
  logic       select_detect;
  logic       select_throttle;
  logic       select_age;
  logic       select_mbist_ctrl;
  logic       select_mbist_status;
  logic       select_snapshot;
  logic       select_counter;
  logic       select_config;
  logic [4:0] counter_index;
  logic       mapped;
  logic       read_only;
  logic       access_error;

  assign select_id = apb_paddr == 12'h000;
  assign select_ctrl = apb_paddr == 12'h004;
  assign select_detect = apb_paddr == 12'h008;
  assign select_throttle = apb_paddr == 12'h00C;
  assign select_age = apb_paddr == 12'h010;
  assign select_mbist_ctrl = apb_paddr == 12'h020;
  assign select_mbist_status = apb_paddr == 12'h024;
  assign select_snapshot = apb_paddr == 12'h030;
  assign counter_index = apb_paddr[6:2];
  assign select_counter = (apb_paddr[11:7] == 5'b00010) & (apb_paddr[1:0] == 2'b00) & (counter_index < 5'(NUM_COUNTERS));
  assign select_config = select_ctrl | select_detect | select_throttle | select_age;

  assign mapped = select_id | select_config | select_mbist_ctrl | select_mbist_status | select_snapshot | select_counter;
  assign read_only = select_id | select_mbist_status | select_counter;
  assign access_error = ~mapped | (apb_pwrite & read_only);

  // transfer
  logic ready_q;
  logic setup_phase;
  logic waiting;
  logic stall;
  logic respond;
  logic complete;
  logic write_strobe;
  logic snapshot_busy;
  logic mbist_busy;

  assign setup_phase = apb_psel & ~apb_penable;
  assign waiting = apb_psel & apb_penable & ~ready_q;
  assign stall = select_counter & ~apb_pwrite & snapshot_busy;
  assign respond = (setup_phase | waiting) & ~stall;
  assign complete = apb_psel & apb_penable & ready_q;
  assign write_strobe = complete & apb_pwrite & ~access_error;

  // configuration registers
  logic       ctrl_clk;
  logic       detect_clk;
  logic       throttle_clk;
  logic       age_clk;
  logic       held_seq_only;
  logic       held_enable;
  logic [2:0] held_threshold;
  logic [5:0] held_distance;
  logic       held_degree2;
  logic [7:0] held_throttle_interval;
  logic [3:0] held_throttle_burst;
  logic [3:0] held_max_age;
  logic [3:0] held_epoch_shift;
  spf_cfg_t   held;

  spf_clock_gate u_ctrl_gate (
    .clk       (pclk),
    .enable    (~apb_reset_n | (write_strobe & select_ctrl)),
    .scan_en   (scan_en),
    .gated_clk (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!apb_reset_n) begin
      held_seq_only <= CFG_DEFAULT.seq_only;
      held_enable <= CFG_DEFAULT.enable;
    end else begin
      held_seq_only <= apb_pwdata[1];
      held_enable <= apb_pwdata[0];
    end
  end

  spf_clock_gate u_detect_gate (
    .clk       (pclk),
    .enable    (~apb_reset_n | (write_strobe & select_detect)),
    .scan_en   (scan_en),
    .gated_clk (detect_clk)
  );

  always_ff @(posedge detect_clk) begin
    if (!apb_reset_n) begin
      held_threshold <= CFG_DEFAULT.threshold;
      held_distance <= CFG_DEFAULT.distance;
      held_degree2 <= CFG_DEFAULT.degree2;
    end else begin
      held_threshold <= apb_pwdata[2:0];
      held_distance <= apb_pwdata[13:8];
      held_degree2 <= apb_pwdata[16];
    end
  end

  spf_clock_gate u_throttle_gate (
    .clk       (pclk),
    .enable    (~apb_reset_n | (write_strobe & select_throttle)),
    .scan_en   (scan_en),
    .gated_clk (throttle_clk)
  );

  always_ff @(posedge throttle_clk) begin
    if (!apb_reset_n) begin
      held_throttle_interval <= CFG_DEFAULT.throttle_interval;
      held_throttle_burst <= CFG_DEFAULT.throttle_burst;
    end else begin
      held_throttle_interval <= apb_pwdata[7:0];
      held_throttle_burst <= apb_pwdata[11:8];
    end
  end

  spf_clock_gate u_age_gate (
    .clk       (pclk),
    .enable    (~apb_reset_n | (write_strobe & select_age)),
    .scan_en   (scan_en),
    .gated_clk (age_clk)
  );

  always_ff @(posedge age_clk) begin
    if (!apb_reset_n) begin
      held_max_age <= CFG_DEFAULT.max_age;
      held_epoch_shift <= CFG_DEFAULT.epoch_shift;
    end else begin
      held_max_age <= apb_pwdata[3:0];
      held_epoch_shift <= apb_pwdata[11:8];
    end
  end

  assign held = '{
    seq_only: held_seq_only,
    enable: held_enable,
    threshold: held_threshold,
    distance: held_distance,
    degree2: held_degree2,
    throttle_interval: held_throttle_interval,
    throttle_burst: held_throttle_burst,
    max_age: held_max_age,
    epoch_shift: held_epoch_shift
  };

  // The update toggle flips one cycle after the write, which gives the held
  // registers a whole pclk period to settle before the core sees the change.
  logic update_pending;
  logic update_toggle;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      update_pending <= 1'b1;
      update_toggle <= 1'b0;
    end else begin
      update_pending <= write_strobe & select_config;
      if (update_pending) begin
        update_toggle <= ~update_toggle;
      end
    end
  end

  // snapshot and BIST handshakes
  logic snapshot_ack_sync;
  logic mbist_ack_sync;

  spf_sync u_snapshot_ack_sync (
    .clk      (pclk),
    .async_in (snapshot_ack),
    .sync_out (snapshot_ack_sync)
  );

  spf_sync u_mbist_ack_sync (
    .clk      (pclk),
    .async_in (mbist_ack),
    .sync_out (mbist_ack_sync)
  );

  assign snapshot_busy = snapshot_request | snapshot_ack_sync;
  assign mbist_busy = mbist_request | mbist_ack_sync;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_ack_sync) begin
      snapshot_request <= 1'b0;
    end else if (write_strobe && select_snapshot && apb_pwdata[0] && !snapshot_busy) begin
      snapshot_request <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      mbist_request <= 1'b0;
    end else if (mbist_ack_sync) begin
      mbist_request <= 1'b0;
    end else if (write_strobe && select_mbist_ctrl && apb_pwdata[0] && !mbist_busy) begin
      mbist_request <= 1'b1;
    end
  end

  // Fault injection settings travel with the start request and stay put while
  // the request is up, so the core takes them as held data.
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      mbist_inject <= 1'b0;
      mbist_inject_macro <= '0;
      mbist_inject_row <= '0;
    end else if (write_strobe && select_mbist_ctrl && apb_pwdata[0] && !mbist_busy) begin
      mbist_inject <= apb_pwdata[1];
      mbist_inject_macro <= apb_pwdata[4:2];
      mbist_inject_row <= apb_pwdata[14:8];
    end
  end

  // read data
  logic [31:0] read_word;
  logic [31:0] mbist_status_word;

  assign mbist_status_word = {1'b0, mbist_first_row, 5'b0, mbist_first_macro, mbist_fail, 6'b0, mbist_pass, mbist_done};

  always_comb begin
    read_word = '0;
    if (select_id) begin
      read_word = ID_VALUE;
    end
    if (select_ctrl) begin
      read_word[0] = held_enable;
      read_word[1] = held_seq_only;
    end
    if (select_detect) begin
      read_word[2:0] = held_threshold;
      read_word[13:8] = held_distance;
      read_word[16] = held_degree2;
    end
    if (select_throttle) begin
      read_word[7:0] = held_throttle_interval;
      read_word[11:8] = held_throttle_burst;
    end
    if (select_age) begin
      read_word[3:0] = held_max_age;
      read_word[11:8] = held_epoch_shift;
    end
    if (select_mbist_ctrl) begin
      read_word[0] = mbist_busy;
      read_word[1] = mbist_inject;
      read_word[4:2] = mbist_inject_macro;
      read_word[14:8] = mbist_inject_row;
    end
    if (select_mbist_status && !mbist_busy) begin
      read_word = mbist_status_word;
    end
    if (select_snapshot) begin
      read_word[0] = snapshot_busy;
    end
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      if (select_counter && counter_index == 5'(index) && snapshot_valid) begin
        read_word = snapshot[index];
      end
    end
  end

  // response registers
  logic [31:0] prdata_q;
  logic        pslverr_q;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      ready_q <= 1'b0;
      prdata_q <= '0;
      pslverr_q <= 1'b0;
    end else begin
      ready_q <= respond;
      if (respond) begin
        prdata_q <= access_error ? 32'd0 : read_word;
        pslverr_q <= access_error;
      end
    end
  end

  // The synchronized reset falls at once and holds pready low in reset.
  assign apb_pready = ready_q & apb_reset_n;
  assign apb_prdata = prdata_q;
  assign apb_pslverr = pslverr_q;

  // core side of the configuration crossing
  logic update_sync;
  logic update_seen;
  logic core_load;
  logic cfg_clk;

  spf_sync u_update_sync (
    .clk      (clk),
    .async_in (update_toggle),
    .sync_out (update_sync)
  );

  always_ff @(posedge clk) begin
    update_seen <= update_sync;
  end

  assign core_load = update_sync ^ update_seen;

  spf_clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (full_reset | core_load),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (full_reset) begin
      cfg <= CFG_DEFAULT;
    end else begin
      cfg <= held;
    end
  end

endmodule
