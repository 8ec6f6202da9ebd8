// Return list banks A and B
//
// Each bank keeps the first eight returns of its shot, in order, with the
// shot's header. The up to three entries of one word go into consecutive
// slots from the bank's count in one cycle, and any entry past the eighth
// sets the bank's more flag. The second pass reads entries through a read
// mux of the flops.
module edp_return_list
  import edp_pkg::*;
#(
  parameter int ENTRIES = 3
)
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 clear,

  // Entries of one word from the tracker
  input  logic                                 entry_write,
  input  logic                                 entry_bank,
  input  logic                                 entry_first,
  input  logic                                 entry_last,
  input  logic [7:0]                           entry_index,
  input  logic [1:0]                           entry_count,
  input  logic [ENTRIES-1:0][9:0]              entry_start,
  input  logic [ENTRIES-1:0][9:0]              entry_end,
  input  logic [ENTRIES-1:0][9:0]              entry_peak_first,
  input  logic [ENTRIES-1:0][9:0]              entry_peak_last,
  input  logic [ENTRIES-1:0][FILTER_BITS-1:0]  entry_peak,
  input  logic [ENTRIES-1:0]                   entry_overrange,
  input  logic                                 entry_mode,
  input  logic                                 entry_window,
  input  logic [4:0]                           entry_channel,
  input  logic [7:0]                           entry_number,

  // Bank headers
  output logic [1:0][3:0]                      bank_count,
  output logic [1:0]                           bank_more,
  output logic [1:0]                           bank_mode,
  output logic [1:0]                           bank_window,
  output logic [1:0][4:0]                      bank_channel,
  output logic [1:0][7:0]                      bank_number,
  output logic [1:0][8:0]                      bank_length,
  output logic                                 shot_overflow,

  // Entry read port
  input  logic                                 list_bank,
  input  logic [2:0]                           list_index,
  output logic [9:0]                           list_start,
  output logic [9:0]                           list_end,
  output logic [9:0]                           list_peak_first,
  output logic [9:0]                           list_peak_last,
  output logic [FILTER_BITS-1:0]               list_peak,
  output logic                                 list_overrange
);

  // Entry slots, bank 1 above bank 0
  logic [2*RETURNS-1:0][9:0]                   slot_start;
  logic [2*RETURNS-1:0][9:0]                   slot_end;
  logic [2*RETURNS-1:0][9:0]                   slot_peak_first;
  logic [2*RETURNS-1:0][9:0]                   slot_peak_last;
  logic [2*RETURNS-1:0][FILTER_BITS-1:0]       slot_peak;
  logic [2*RETURNS-1:0]                        slot_overrange;
  logic [3:0]                                  list_slot;

  logic [1:0]                                  bank_write;
  logic [3:0]                                  base;
  logic [3:0]                                  total;
  logic                                        more_before;
  logic [RETURNS-1:0]                          slot_write;
  logic [RETURNS*ENTRIES-1:0]                  slot_entry;
  logic [RETURNS-1:0][9:0]                     write_start;
  logic [RETURNS-1:0][9:0]                     write_end;
  logic [RETURNS-1:0][9:0]                     write_peak_first;
  logic [RETURNS-1:0][9:0]                     write_peak_last;
  logic [RETURNS-1:0][FILTER_BITS-1:0]         write_peak;
  logic [RETURNS-1:0]                          write_overrange;

  // Only the bank of the word's shot is written, so one set of slot selects serves both
  assign bank_write[0] = entry_write & ~entry_bank;
  assign bank_write[1] = entry_write & entry_bank;
  assign base = entry_first ? 4'd0 : bank_count[entry_bank];
  assign more_before = ~entry_first & bank_more[entry_bank];
  assign total = base + 4'(entry_count);

  // Slot base + k takes entry k
  always_comb begin
    for (int slot = 0; slot < RETURNS; slot++) begin
      write_start[slot] = '0;
      write_end[slot] = '0;
      write_peak_first[slot] = '0;
      write_peak_last[slot] = '0;
      write_peak[slot] = '0;
      write_overrange[slot] = 1'b0;
      for (int k = 0; k < ENTRIES; k++) begin
        slot_entry[slot*ENTRIES + k] = (base + 4'(k) == 4'(slot)) & (2'(k) < entry_count);
        write_start[slot] = write_start[slot] | ({10{slot_entry[slot*ENTRIES + k]}} & entry_start[k]);
        write_end[slot] = write_end[slot] | ({10{slot_entry[slot*ENTRIES + k]}} & entry_end[k]);
        write_peak_first[slot] = write_peak_first[slot] | ({10{slot_entry[slot*ENTRIES + k]}} & entry_peak_first[k]);
        write_peak_last[slot] = write_peak_last[slot] | ({10{slot_entry[slot*ENTRIES + k]}} & entry_peak_last[k]);
        write_peak[slot] = write_peak[slot] | ({FILTER_BITS{slot_entry[slot*ENTRIES + k]}} & entry_peak[k]);
        write_overrange[slot] = write_overrange[slot] | (slot_entry[slot*ENTRIES + k] & entry_overrange[k]);
      end
      slot_write[slot] = |slot_entry[slot*ENTRIES +: ENTRIES];
    end
  end

  // Entry slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start <= '0;
      slot_end <= '0;
      slot_peak_first <= '0;
      slot_peak_last <= '0;
      slot_peak <= '0;
      slot_overrange <= '0;
    end
    else begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int slot = 0; slot < RETURNS; slot++) begin
          if (bank_write[bank] & slot_write[slot]) begin
            slot_start[bank*RETURNS + slot] <= write_start[slot];
            slot_end[bank*RETURNS + slot] <= write_end[slot];
            slot_peak_first[bank*RETURNS + slot] <= write_peak_first[slot];
            slot_peak_last[bank*RETURNS + slot] <= write_peak_last[slot];
            slot_peak[bank*RETURNS + slot] <= write_peak[slot];
            slot_overrange[bank*RETURNS + slot] <= write_overrange[slot];
          end
        end
      end
    end
  end

  // Bank headers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_count <= '0;
      bank_more <= '0;
      bank_mode <= '0;
      bank_window <= '0;
      bank_channel <= '0;
      bank_number <= '0;
      bank_length <= '0;
      shot_overflow <= 1'b0;
    end
    else if (clear) begin
      bank_count <= '0;
      bank_more <= '0;
      bank_mode <= '0;
      bank_window <= '0;
      bank_channel <= '0;
      bank_number <= '0;
      bank_length <= '0;
      shot_overflow <= 1'b0;
    end
    else begin
      shot_overflow <= 1'b0;
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_write[bank]) begin
          bank_count[bank] <= (total > 4'(RETURNS)) ? 4'(RETURNS) : total;
          bank_more[bank] <= more_before | (total > 4'(RETURNS));
          if (~more_before & (total > 4'(RETURNS))) begin
            shot_overflow <= 1'b1;
          end
          if (entry_first) begin
            bank_mode[bank] <= entry_mode;
            bank_window[bank] <= entry_window;
            bank_channel[bank] <= entry_channel;
            bank_number[bank] <= entry_number;
          end
          if (entry_last) begin
            bank_length[bank] <= {1'b0, entry_index} + 9'd1;
          end
        end
      end
    end
  end

  // Entry read mux
  assign list_slot = {list_bank, list_index};
  assign list_start = slot_start[list_slot];
  assign list_end = slot_end[list_slot];
  assign list_peak_first = slot_peak_first[list_slot];
  assign list_peak_last = slot_peak_last[list_slot];
  assign list_peak = slot_peak[list_slot];
  assign list_overrange = slot_overrange[list_slot];

endmodule
