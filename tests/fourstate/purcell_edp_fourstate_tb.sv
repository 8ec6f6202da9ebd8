`timescale 1ns/1ps

// Four-state check of the control outputs of purcell_edp after rst_n
module purcell_edp_fourstate_tb;

  localparam real ADC_HR_PERIOD = 7.1428;
  localparam real ADC_LR_PERIOD = 10.0;
  localparam real FAB_PERIOD = 13.333;
  localparam real SCAN_PERIOD = 40.0;
  localparam real RESET_LENGTH = 60.0;
  localparam real RUN_LENGTH = 4000.0;
  localparam int REGISTER_TIMEOUT = 64;

  // Release allowance
  // After rst_n rises the fabric domain needs two fab_clk edges, and the core needs two adc_hr edges
  // in the ADC reset synchronizer, two in the HR enable chain and two core edges, six in all. We
  // allow about twice that in every domain: 4 fab_clk, 12 adc_hr, 4 adc_lr and 2 scan_clk cycles
  // (scan_clk has no reset synchronizer), and checking starts after the longest, 85.7 ns.
  localparam real RELEASE_FAB = 4 * FAB_PERIOD;
  localparam real RELEASE_ADC_HR = 12 * ADC_HR_PERIOD;
  localparam real RELEASE_ADC_LR = 4 * ADC_LR_PERIOD;
  localparam real RELEASE_SCAN = 2 * SCAN_PERIOD;

  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [31:0] CONTROL_MODE_HR = 32'h0000_0000;

  // Checked outputs, data outputs last
  localparam int AFE_GAIN_STEP = 0;
  localparam int REC_VALID = 1;
  localparam int REC_LAST = 2;
  localparam int REG_ACK = 3;
  localparam int SCAN_OUT = 4;
  localparam int SCAN_CLOCK_OBSERVE = 5;
  localparam int REC_DATA = 6;
  localparam int REG_RDATA = 7;
  localparam int OUTPUTS = 8;

  logic        adc_hr_clk;
  logic        adc_lr_clk;
  logic [39:0] afe_sample;
  logic [3:0]  afe_overrange;
  logic        afe_shot_start;
  logic [4:0]  afe_channel;
  logic        afe_gain_step;
  logic        fab_clk;
  logic        rst_n;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_last;
  logic        rec_ready;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_clk;
  logic        scan_mode;
  logic        scan_enable;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        scan_clock_observe;

  purcell_edp u_purcell_edp (
    .adc_hr_clk        (adc_hr_clk),
    .adc_lr_clk        (adc_lr_clk),
    .afe_sample        (afe_sample),
    .afe_overrange     (afe_overrange),
    .afe_shot_start    (afe_shot_start),
    .afe_channel       (afe_channel),
    .afe_gain_step     (afe_gain_step),
    .fab_clk           (fab_clk),
    .rst_n             (rst_n),
    .rec_valid         (rec_valid),
    .rec_data          (rec_data),
    .rec_last          (rec_last),
    .rec_ready         (rec_ready),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .scan_clock_observe(scan_clock_observe)
  );

  bit      no_reset;
  bit      checking;
  int      samples [OUTPUTS];
  int      unknowns [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int      failures;
  string   first_failure;
  string   register_failure;

  function automatic string output_name(input int index);
    case (index)
      AFE_GAIN_STEP: return "afe_gain_step";
      REC_VALID: return "rec_valid";
      REC_LAST: return "rec_last";
      REG_ACK: return "reg_ack";
      SCAN_OUT: return "scan_out[7:0]";
      SCAN_CLOCK_OBSERVE: return "scan_clock_observe";
      REC_DATA: return "rec_data[63:0]";
      default: return "reg_rdata[31:0]";
    endcase
  endfunction

  function automatic void fail(input string reason);
    if (failures == 0) first_failure = reason;
    failures++;
  endfunction

  function automatic string qualifier(input int index);
    case (index)
      REC_DATA: return "rec_valid";
      REG_RDATA: return "reg_ack";
      default: return "";
    endcase
  endfunction

  // Clocks
  // Every clock and input is first set with a nonblocking assignment at time 0, so that every
  // process already waits on it and sees the edge from X.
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

  initial begin
    scan_clk <= 1'b0;
    forever #(SCAN_PERIOD / 2.0) scan_clk = !scan_clk;
  end

  // Sampling
  // Every output is looked at 1 ps after each edge of any clock, once the edge's updates have
  // settled. Data outputs count only while their valid is high.
  function automatic void sample(input int index, input bit unknown);
    samples[index]++;
    if (unknown) begin
      if (unknowns[index] == 0) first_unknown[index] = $realtime;
      unknowns[index]++;
    end
  endfunction

  always @(adc_hr_clk or adc_lr_clk or fab_clk or scan_clk) begin
    if (checking) begin
      #0.001;
      sample(AFE_GAIN_STEP, $isunknown(afe_gain_step));
      sample(REC_VALID, $isunknown(rec_valid));
      sample(REC_LAST, $isunknown(rec_last));
      sample(REG_ACK, $isunknown(reg_ack));
      sample(SCAN_OUT, $isunknown(scan_out));
      sample(SCAN_CLOCK_OBSERVE, $isunknown(scan_clock_observe));
      if (rec_valid === 1'b1) sample(REC_DATA, $isunknown(rec_data));
      if (reg_ack === 1'b1) sample(REG_RDATA, $isunknown(reg_rdata));
    end
  end

  // Register request, held until reg_ack
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output realtime acknowledge_time);
    int cycles;
    @(posedge fab_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    read_data = 'x;
    acknowledge_time = 0.0;
    for (cycles = 0; cycles < REGISTER_TIMEOUT; cycles++) begin
      @(posedge fab_clk);
      if (reg_ack === 1'b1) begin
        read_data = reg_rdata;
        acknowledge_time = $realtime;
        break;
      end
    end
    reg_req <= 1'b0;
    reg_write <= 1'b0;
    reg_addr <= '0;
    reg_wdata <= '0;
    if (acknowledge_time == 0.0 && register_failure == "") begin
      register_failure = $sformatf("no reg_ack in %0d fab_clk cycles for the %s of 0x%04h",
                                   REGISTER_TIMEOUT, write ? "write" : "read", address);
    end
  endtask

  // Stimulus
  initial begin
    logic [31:0] unused_data;
    logic [31:0] status;
    realtime     write_time;
    realtime     read_time;
    realtime     release_time;

    no_reset = $test$plusargs("no_reset");

    afe_sample <= '0;
    afe_overrange <= '0;
    afe_shot_start <= 1'b0;
    afe_channel <= '0;
    rec_ready <= 1'b1;
    reg_req <= 1'b0;
    reg_write <= 1'b0;
    reg_addr <= '0;
    reg_wdata <= '0;
    scan_mode <= 1'b0;
    scan_enable <= 1'b0;
    scan_in <= '0;

    // Bad input: rst_n never low, so the registers keep their X
    rst_n <= no_reset ? 1'b1 : 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;

    release_time = RELEASE_FAB;
    if (RELEASE_ADC_HR > release_time) release_time = RELEASE_ADC_HR;
    if (RELEASE_ADC_LR > release_time) release_time = RELEASE_ADC_LR;
    if (RELEASE_SCAN > release_time) release_time = RELEASE_SCAN;
    #(release_time);
    checking = 1'b1;

    register_access(1'b1, ADDRESS_CONTROL, CONTROL_MODE_HR, unused_data, write_time);
    register_access(1'b0, ADDRESS_STATUS, '0, status, read_time);
    if (write_time != 0.0) begin
      $display("CONTROL write 0x%08h acknowledged at %0.3f ns", CONTROL_MODE_HR, write_time);
    end
    if (read_time != 0.0) begin
      $display("STATUS read 0x%08h at %0.3f ns", status, read_time);
    end

    #(RUN_LENGTH - $realtime);
    checking = 1'b0;
    report();
  end

  // Report
  task automatic report();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknowns[index] != 0) begin
        $display("%-20s %6d samples, %6d unknown, first at %0.3f ns", output_name(index), samples[index],
                 unknowns[index], first_unknown[index]);
        fail($sformatf("%s unknown at %0.3f ns, %0d of %0d samples", output_name(index),
                       first_unknown[index], unknowns[index], samples[index]));
      end
      else if (samples[index] == 0 && qualifier(index) != "") begin
        $display("%-20s %6d samples, not checked, %s never high", output_name(index), samples[index],
                 qualifier(index));
      end
      else begin
        $display("%-20s %6d samples, %6d unknown", output_name(index), samples[index], unknowns[index]);
      end
    end
    if (register_failure != "") fail(register_failure);
    if (samples[REG_RDATA] == 0) fail("reg_ack never high, so reg_rdata was not checked");

    if (failures == 0) begin
      $display("FOURSTATE PASS");
      $finish_and_return(0);
    end
    else begin
      $display("FOURSTATE FAIL: %s", first_failure);
      $finish_and_return(1);
    end
  endtask

endmodule
