// Scan shift through all eight chains of the gate-level netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.vh"

  localparam real SCAN_PERIOD = 40.0;
  localparam real ADC_HR_PERIOD = 7.1428;
  localparam real ADC_LR_PERIOD = 10.0;
  localparam real FAB_PERIOD = 13.333;
  localparam int MARGIN = 16;
  localparam int REPORTED = 4;

  // Phases, each followed by the next so that it is seen out whole
  localparam int RANDOM = 0;
  localparam int ZEROS = 1;
  localparam int ONES = 2;
  localparam int ALTERNATING = 3;
  localparam int TAIL = 4;
  localparam int PHASES = 5;
  localparam int PHASE_LENGTH = LONGEST + MARGIN;
  localparam int CYCLES = PHASES * PHASE_LENGTH;

  logic        adc_hr_clk;
  logic        adc_lr_clk;
  logic        fab_clk;
  logic        scan_clk;
  logic        rst_n;
  logic        scan_mode;
  logic        scan_enable;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [39:0] afe_sample;
  logic [3:0]  afe_overrange;
  logic        afe_shot_start;
  logic [4:0]  afe_channel;
  logic        rec_ready;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;

  purcell_edp u_purcell_edp (
    .adc_hr_clk        (adc_hr_clk),
    .adc_lr_clk        (adc_lr_clk),
    .afe_sample        (afe_sample),
    .afe_overrange     (afe_overrange),
    .afe_shot_start    (afe_shot_start),
    .afe_channel       (afe_channel),
    .afe_gain_step     (),
    .fab_clk           (fab_clk),
    .rst_n             (rst_n),
    .rec_valid         (),
    .rec_data          (),
    .rec_last          (),
    .rec_ready         (rec_ready),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (),
    .reg_rdata         (),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .scan_clock_observe()
  );

  logic [7:0] applied [CYCLES];
  int         checked [CHAINS];
  int         mismatches [CHAINS];
  int         unknowns [CHAINS];
  int         reported;
  bit [31:0]  state = 32'h1d87_2b41;

  function automatic bit [31:0] next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [7:0] pattern(input int cycle);
    case (cycle / PHASE_LENGTH)
      ZEROS: return 8'h00;
      ONES: return 8'hff;
      ALTERNATING: return cycle % 2 ? 8'h55 : 8'haa;
      default: return next_random();
    endcase
  endfunction

  function automatic string phase_name(input int cycle);
    case (cycle / PHASE_LENGTH)
      RANDOM: return "random";
      ZEROS: return "all-0";
      ONES: return "all-1";
      ALTERNATING: return "alternating";
      default: return "tail";
    endcase
  endfunction

  // Functional clocks run at their own rates, so that a flop clocked around its scan mux shifts wrongly
  initial begin
    adc_hr_clk <= 1'b0;
    forever #(ADC_HR_PERIOD / 2.0) adc_hr_clk = !adc_hr_clk;
  end

  initial begin
    adc_lr_clk <= 1'b0;
    forever #(ADC_LR_PERIOD / 2.0) adc_lr_clk = !adc_lr_clk;
  end

  initial begin
    fab_clk <= 1'b0;
    forever #(FAB_PERIOD / 2.0) fab_clk = !fab_clk;
  end

  // Shift
  // Inputs change and scan_out is read at the falling edge of scan_clk. The bit read on chain i in
  // cycle n must be the one applied in cycle n - length(i). Functional inputs take random values,
  // which no flop may capture while scan_enable is high.
  initial begin
    int length;
    logic expected;
    scan_clk = 1'b0;
    rst_n = 1'b1;
    scan_mode = 1'b1;
    scan_enable = 1'b1;
    scan_in = '0;
    {afe_sample, afe_overrange, afe_shot_start, afe_channel, rec_ready, reg_req, reg_write, reg_addr,
     reg_wdata} = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length(chain) < 1) begin
        $display("SCAN FAIL: chain %0d has no length", chain);
        $fatal(1);
      end
    end
    #(SCAN_PERIOD / 2.0);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = chain_length(chain);
        if (cycle < length) continue;
        expected = applied[cycle - length][chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if ($isunknown(scan_out[chain])) unknowns[chain]++;
          else mismatches[chain]++;
          if (reported < REPORTED) begin
            $display("chain %0d cycle %0d (%s): scan_out %b, expected %b from cycle %0d", chain, cycle,
                     phase_name(cycle - length), scan_out[chain], expected, cycle - length);
            reported++;
          end
        end
      end

      applied[cycle] = pattern(cycle);
      scan_in = applied[cycle];
      {afe_sample, afe_overrange, afe_shot_start, afe_channel, rec_ready, reg_req, reg_write, reg_addr,
       reg_wdata} = {next_random(), next_random(), next_random(), next_random()};
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
    end

    // Verdict
    reported = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d wrong, %0d unknown", chain, chain_length(chain),
               checked[chain], mismatches[chain], unknowns[chain]);
      if (mismatches[chain] + unknowns[chain] > 0 || checked[chain] < CYCLES - chain_length(chain)) reported++;
    end
    if (reported > 0) begin
      $display("SCAN FAIL: %0d of %0d chains do not shift", reported, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS: chain lengths %0d %0d %0d %0d %0d %0d %0d %0d", chain_length(0), chain_length(1),
             chain_length(2), chain_length(3), chain_length(4), chain_length(5), chain_length(6),
             chain_length(7));
    $finish(0);
  end

endmodule
