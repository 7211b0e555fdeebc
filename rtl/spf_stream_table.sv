// Stream table: valid bits in flops and the four stream banks (half h, way w in bank 2h+w)
module spf_stream_table
  import spf_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          tables_clear,

  // lookup per half: both ways of read_set are read, the words arrive a cycle later
  input  logic [1:0]                    read_enable,
  input  logic [1:0][5:0]               read_set,
  output logic [1:0][1:0][SE_AGE-1:0]   read_word,          // [half][way], the fields below the age bit
  output logic [1:0][1:0]               read_age,
  input  logic [1:0][5:0]               lookup_set,         // set whose words are arriving
  output logic [1:0][1:0]               lookup_valid,       // [half][way], valid bits of lookup_set

  // update per half: write_way takes write_word with age 0, the other way gets age 1
  input  logic [1:0]                    write_enable,
  input  logic [1:0][5:0]               write_set,
  input  logic [1:0]                    write_way,
  input  logic [1:0][SE_AGE-1:0]        write_word,

  // stream banks
  output logic [3:0]                    bank_read_enable,
  output logic [3:0][5:0]               bank_read_addr,
  input  logic [3:0][63:0]              bank_read_data,
  output logic [3:0]                    bank_write_enable,
  output logic [3:0][5:0]               bank_write_addr,
  output logic [3:0][63:0]              bank_write_data,
  output logic [3:0][63:0]              bank_write_mask
);

  localparam logic [63:0] AGE_ONLY = 64'd1 << SE_AGE;

  logic [1:0][1:0][63:0] valid;

  // Bank ports
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int way = 0; way < 2; way++) begin
        bank_read_enable[2 * half + way] = read_enable[half];
        bank_read_addr[2 * half + way] = read_set[half];
        read_word[half][way] = bank_read_data[2 * half + way][SE_AGE-1:0];
        read_age[half][way] = bank_read_data[2 * half + way][SE_AGE];
        bank_write_enable[2 * half + way] = write_enable[half];
        bank_write_addr[2 * half + way] = write_set[half];
        if (write_way[half] == way[0]) begin
          bank_write_data[2 * half + way] = 64'(write_word[half]);
          bank_write_mask[2 * half + way] = '1;
        end else begin
          bank_write_data[2 * half + way] = AGE_ONLY;
          bank_write_mask[2 * half + way] = AGE_ONLY;
        end
      end
    end
  end

  // Valid bits
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int way = 0; way < 2; way++) begin
        lookup_valid[half][way] = valid[half][way][lookup_set[half]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || tables_clear) begin
      valid <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (write_enable[half]) begin
          valid[half][write_way[half]][write_set[half]] <= 1'b1;
        end
      end
    end
  end

endmodule
