// Memory BIST controller for the eight SRAM macros
//
// A start request from the APB side first quiesces the core: issue and the
// lanes stop, and once the core has drained, snoops are held too. A March C-
// test then runs on all eight macros in parallel over rows 0 to 127, reading a
// row one cycle and writing it the next, so every element takes 129 cycles
// with a spare one between elements. At the end the tables are cleared, the
// result is posted and the holds are released.
module spf_mbist
  import spf_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  full_reset,

  // start and result, read by the APB side
  input  logic                  start_request,
  output logic                  ack,
  output logic                  status_done,
  output logic                  status_pass,
  output logic [7:0]            status_fail,
  output logic [2:0]            status_first_macro,
  output logic [6:0]            status_first_row,
  input  logic                  inject,
  input  logic [2:0]            inject_macro,
  input  logic [6:0]            inject_row,

  // quiesce
  output logic                  mbist_quiesce,
  output logic                  mbist_hold_snoops,
  input  logic                  core_drained,
  input  logic                  snoops_drained,
  output logic                  tables_clear,
  output logic                  mbist_runs,

  // macros
  output spf_bist_t             bist,
  input  logic [3:0][63:0]      stream_read_data,
  input  logic [3:0][63:0]      pending_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    QUIESCE,
    HOLD,
    MARCH,
    FINISH
  } state_t;

  localparam int ROWS = 128;
  localparam int ELEMENTS = 6;

  // The drained flags are looked at only after this many cycles, because the
  // readies and the flags lag the holds by a few registers.
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  state_t     state;
  logic       request_sync;
  logic       request_seen;
  logic       start;
  logic [2:0] settle;

  // sequence position
  logic [2:0] element;
  logic [7:0] step;
  logic       sequence_done;

  // element decode
  logic       element_reads;
  logic       element_writes;
  logic       element_descending;
  logic       element_write_bit;
  logic       element_read_bit;
  logic       issue;
  logic [6:0] issue_row;

  // read stage, one cycle behind the sequence
  logic       read_valid;
  logic [6:0] read_row;
  logic       read_reads;
  logic       read_writes;
  logic       read_write_bit;
  logic       read_expect;

  // check stage, while the read data is out and the row is written
  logic       check_valid;
  logic [6:0] check_row;
  logic       check_reads;
  logic       check_writes;
  logic       check_write_bit;
  logic       check_expect;
  logic [7:0] mismatch;

  // result stage
  logic       result_valid;
  logic [6:0] result_row;
  logic [7:0] result_mismatch;
  logic [2:0] first_macro;
  logic       pipeline_empty;
  logic       bist_active;

  // start request
  spf_sync u_request_sync (
    .clk      (clk),
    .async_in (start_request),
    .sync_out (request_sync)
  );

  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  assign start = request_sync & ~request_seen;

  // fault injection, taken at the start
  logic       inject_enable;
  logic [2:0] inject_target;
  logic [6:0] inject_target_row;
  logic [7:0] inject_mask;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_enable <= 1'b0;
      inject_target <= '0;
      inject_target_row <= '0;
    end else if (start && state == IDLE) begin
      inject_enable <= inject;
      inject_target <= inject_macro;
      inject_target_row <= inject_row;
    end
  end

  // The acknowledge stays high while a test runs, and the APB side reads the
  // controller as busy until the result is posted.
  always_ff @(posedge clk) begin
    ack <= request_seen | (state != IDLE);
  end

  // March C- elements
  always_comb begin
    element_reads = 1'b1;
    element_writes = 1'b1;
    element_descending = 1'b0;
    element_write_bit = 1'b0;
    element_read_bit = 1'b0;
    unique case (element)
      3'd0: begin
        element_reads = 1'b0;
      end
      3'd1: begin
        element_write_bit = 1'b1;
      end
      3'd2: begin
        element_read_bit = 1'b1;
      end
      3'd3: begin
        element_descending = 1'b1;
        element_write_bit = 1'b1;
      end
      3'd4: begin
        element_descending = 1'b1;
        element_read_bit = 1'b1;
      end
      default: begin
        element_writes = 1'b0;
      end
    endcase
  end

  assign issue = (state == MARCH) & ~sequence_done & (step < 8'(ROWS));
  assign issue_row = element_descending ? ~step[6:0] : step[6:0];

  // controller
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      settle <= '0;
      element <= '0;
      step <= '0;
      sequence_done <= 1'b0;
      mbist_quiesce <= 1'b0;
      mbist_hold_snoops <= 1'b0;
      tables_clear <= 1'b0;
    end else begin
      tables_clear <= 1'b0;
      if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
      unique case (state)
        IDLE: begin
          if (start) begin
            state <= QUIESCE;
            mbist_quiesce <= 1'b1;
            settle <= SETTLE_CYCLES;
          end
        end
        QUIESCE: begin
          if (settle == 3'd0 && core_drained) begin
            state <= HOLD;
            mbist_hold_snoops <= 1'b1;
            settle <= SETTLE_CYCLES;
          end
        end
        HOLD: begin
          if (settle == 3'd0 && core_drained && snoops_drained) begin
            state <= MARCH;
            element <= '0;
            step <= '0;
            sequence_done <= 1'b0;
          end
        end
        MARCH: begin
          if (!sequence_done) begin
            if (step == 8'(ROWS)) begin
              step <= '0;
              if (element == 3'(ELEMENTS - 1)) begin
                sequence_done <= 1'b1;
              end else begin
                element <= element + 3'd1;
              end
            end else begin
              step <= step + 8'd1;
            end
          end else if (pipeline_empty) begin
            state <= FINISH;
            tables_clear <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          mbist_quiesce <= 1'b0;
          mbist_hold_snoops <= 1'b0;
        end
      endcase
    end
  end

  // read stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= issue_row;
    read_reads <= element_reads;
    read_writes <= element_writes;
    read_write_bit <= element_write_bit;
    read_expect <= element_read_bit;
  end

  // check stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_row <= read_row;
    check_reads <= read_reads;
    check_writes <= read_writes;
    check_write_bit <= read_write_bit;
    check_expect <= read_expect;
  end

  // An injected fault inverts the expected word of one macro at one row.
  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      inject_mask[macro] = inject_enable & (inject_target == 3'(macro)) & (check_row == inject_target_row);
    end
  end

  // The stream banks hold rows 0 to 63 only.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      mismatch[bank] = ~check_row[6] & ((stream_read_data[bank] != {64{check_expect}}) ^ inject_mask[bank]);
      mismatch[bank + 4] = (pending_read_data[bank] != {64{check_expect}}) ^ inject_mask[bank + 4];
    end
  end

  // result stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= check_valid & check_reads;
    end
  end

  always_ff @(posedge clk) begin
    result_row <= check_row;
    result_mismatch <= mismatch;
  end

  assign pipeline_empty = ~read_valid & ~check_valid & ~result_valid;

  // lowest failing macro
  always_comb begin
    first_macro = '0;
    for (int macro = 7; macro >= 0; macro--) begin
      if (result_mismatch[macro]) begin
        first_macro = 3'(macro);
      end
    end
  end

  // Result
  // A core reset keeps the result, since the APB side reads it as held data.
  // One that cancels a test clears it while the acknowledge still holds the
  // APB side busy, and both resets together clear it.
  always_ff @(posedge clk) begin
    if (full_reset || (!reset_n && state != IDLE)) begin
      status_done <= 1'b0;
      status_fail <= '0;
      status_first_macro <= '0;
      status_first_row <= '0;
    end else if (state == IDLE && start) begin
      status_done <= 1'b0;
      status_fail <= '0;
      status_first_macro <= '0;
      status_first_row <= '0;
    end else begin
      if (result_valid && |result_mismatch) begin
        status_fail <= status_fail | result_mismatch;
        if (status_fail == 8'd0) begin
          status_first_macro <= first_macro;
          status_first_row <= result_row;
        end
      end
      if (state == MARCH && sequence_done && pipeline_empty) begin
        status_done <= 1'b1;
      end
    end
  end

  assign status_pass = status_done & (status_fail == 8'd0);

  // BIST drive: reads from the read stage, writes from the check stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_active <= 1'b0;
    end else begin
      bist_active <= (state == MARCH) & ~(sequence_done & pipeline_empty);
    end
  end

  assign bist = '{
    active: bist_active,
    read: read_valid & read_reads,
    read_addr: read_row,
    write: check_valid & check_writes,
    write_addr: check_row,
    write_bit: check_write_bit
  };

  assign mbist_runs = tables_clear;

endmodule
