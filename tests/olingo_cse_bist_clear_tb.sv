`timescale 1ns/1ps
// Quadrant history against STOP and BIST. A tracking run on the case named by +case leaves a quadrant in PHASE, STOP
// keeps it, and BIST entry clears it with no START in between.
module olingo_cse_bist_clear_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CONTROL     = 12'h008;
  localparam logic [11:0] ADDR_ACCUM       = 12'h00C;
  localparam logic [11:0] ADDR_THRESHOLD   = 12'h010;
  localparam logic [11:0] ADDR_STATUS      = 12'h014;
  localparam logic [11:0] ADDR_EVENTS      = 12'h018;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h01C;
  localparam logic [11:0] ADDR_TIMING      = 12'h020;
  localparam logic [11:0] ADDR_PHASE       = 12'h034;
  localparam logic [11:0] ADDR_MID_CONTROL = 12'h040;
  localparam logic [11:0] ADDR_MID_CODE    = 12'h100;

  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [31:0] CONTROL_START = 32'h1;
  localparam logic [31:0] CONTROL_STOP = 32'h2;

  // STATUS AND EVENT BITS
  localparam logic [31:0] STATUS_BIST_ACTIVE = 32'h10;
  localparam logic [31:0] STATUS_ENGINE = 32'h1B;   // SEARCHING, TRACKING, MIDAMBLE_BUSY, BIST_ACTIVE
  localparam int EVENT_DETECTED = 0;
  localparam int EVENT_PHASE_DONE = 4;
  localparam int EVENT_OVERRUN = 6;
  localparam int EVENT_BIST_EXIT = 7;

  // CLOCKS
  real    period_ns = 8.138;
  logic   clk = 1'b0;
  logic   aclk = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.138;
    end
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // DUT PORTS
  logic         rst_n = 1'b0;
  logic         aresetn = 1'b0;
  logic [7:0]   rx_i = '0;
  logic [7:0]   rx_q = '0;
  logic         rx_valid = 1'b0;
  logic [127:0] jd_in_data = '0;
  logic         jd_in_valid = 1'b0;
  logic [1:0]   jd_in_side = '0;
  logic [127:0] jd_out_data;
  logic         jd_out_valid;
  logic [1:0]   jd_out_side;
  logic [11:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         irq;
  logic         subframe_strobe;
  logic         bist_en = 1'b0;
  logic [2:0]   bist_sel = '0;
  logic         bist_men = 1'b0;
  logic         bist_wen = 1'b0;
  logic         bist_ren = 1'b0;
  logic [8:0]   bist_addr = '0;
  logic [63:0]  bist_din = '0;
  logic [63:0]  bist_bm = '0;
  logic [63:0]  bist_dout;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  olingo_cse dut (.*);

  axi_lite_master u_axi (
    .clk     (clk),
    .aclk    (aclk),
    .aresetn (aresetn),
    .rst_n   (rst_n),
    .awaddr  (s_axi_awaddr),
    .awprot  (s_axi_awprot),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .bresp   (s_axi_bresp),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .araddr  (s_axi_araddr),
    .arprot  (s_axi_arprot),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready)
  );

  // BENCH STATE
  string  case_name = "wrap_959";
  int     errors = 0;
  string  first_error = "";
  longint watchdog_limit = 1_000_000;

  function automatic void fail(input string message);
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic settle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      $display("ERROR cycle %0d: watchdog, the run did not finish", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // REGISTER ACCESS
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit completed;

    u_axi.write(address, data, 4'hF, response, completed);
    if (!completed || response != OKAY) begin
      fail($sformatf("write %03h = %08h: completed %0d, response %0d", address, data, completed, response));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit completed;

    u_axi.read(address, data, response, completed);
    if (!completed || response != OKAY) begin
      fail($sformatf("read %03h: completed %0d, response %0d", address, completed, response));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;

    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads %08h, expected %08h (mask %08h)", what, data, expected, mask));
    end
  endtask

  // CASE FILES
  localparam int MAX_SAMPLES = 1 << 18;
  logic [31:0] case_config [64];
  logic [31:0] case_expect [256];
  logic [15:0] case_samples [MAX_SAMPLES];
  int          case_length = 0;
  int          case_rate = 36;

  task automatic load_case(output bit ok);
    string base;

    base = {"tests/cases/", case_name};
    $readmemh({base, ".config.hex"}, case_config);
    $readmemh({base, ".expect.hex"}, case_expect);
    $readmemh({base, ".samples.hex"}, case_samples);
    case_length = int'(case_config[0]);
    case_rate = int'(case_config[3]);
    ok = case_length >= 2 && case_length < MAX_SAMPLES && case_rate >= 32 && case_config[4] == 0
         && case_config[21] >= 1 && case_config[22] == 0 && case_expect[6] == 0;
    if (!ok) begin
      fail($sformatf("case %s: needs midambles loaded at detection, a first PHASE_DONE on capture 0 and no restart",
                     case_name));
    end
  endtask

  // SAMPLE DRIVER
  // One sample every case_rate cycles from the falling edge, as in the case's own timing.
  bit feed_done = 1'b0;

  task automatic feed_case();
    for (int n = 0; n < case_length; n++) begin
      rx_valid = 1'b1;
      rx_i = case_samples[n][15:8];
      rx_q = case_samples[n][7:0];
      @(negedge clk);
      rx_valid = 1'b0;
      rx_i = 8'($urandom);
      rx_q = 8'($urandom);
      repeat (case_rate - 1) @(negedge clk);
    end
    feed_done = 1'b1;
  endtask

  // SEARCH TO THE FIRST PHASE_DONE
  task automatic track_to_phase(output logic [31:0] phase);
    logic [31:0] events;
    bit done;

    phase = '0;
    done = 1'b0;
    reg_write(ADDR_CONTROL, CONTROL_START);
    fork
      feed_case();
    join_none
    while (!done) begin
      wait (irq || feed_done);
      if (!irq) begin
        fail($sformatf("case %s: the stream ended before PHASE_DONE", case_name));
        return;
      end
      reg_read(ADDR_EVENTS, events);
      reg_write(ADDR_EVENTS, events);
      if (events[EVENT_OVERRUN] || events[EVENT_BIST_EXIT]) begin
        fail($sformatf("EVENTS %02h in the search", events[7:0]));
      end

      // group's midambles, loaded after DETECTED clears LOADED
      if (events[EVENT_DETECTED]) begin
        reg_expect(ADDR_TIMING, case_expect[0], "TIMING at detection");
        for (int w = 0; w < 16; w++) begin
          reg_write(ADDR_MID_CODE + 12'(4 * w), case_config[5 + w]);
        end
        reg_write(ADDR_MID_CONTROL, 32'h1);
      end

      if (events[EVENT_PHASE_DONE]) begin
        reg_read(ADDR_PHASE, phase);
        $display("capture 0: PHASE %08h at cycle %0d", phase, cycle);
        if (phase != case_expect[5]) begin
          fail($sformatf("PHASE %08h at PHASE_DONE, case %s expects %08h", phase, case_name, case_expect[5]));
        end
        done = 1'b1;
      end
    end
  endtask

  // MAIN
  initial begin
    bit ok;
    logic [31:0] phase;

    if ($value$plusargs("case=%s", case_name)) begin
      $display("case %s", case_name);
    end

    // power-up
    rst_n = 1'b0;
    aresetn = 1'b0;
    settle(16);
    rst_n = 1'b1;
    aresetn = 1'b1;
    settle(16);
    u_axi.checking = 1'b1;

    // configuration
    load_case(ok);
    if (ok) begin
      watchdog_limit = cycle + longint'(case_length) * case_rate + 200_000;
      reg_write(ADDR_ACCUM, case_config[1]);
      reg_write(ADDR_THRESHOLD, case_config[2]);
      reg_write(ADDR_MID_CONTROL, 32'h0);
      reg_write(ADDR_EVENTS, 32'hFF);
      reg_write(ADDR_IRQ_ENABLE, 32'hFF);
      reg_expect(ADDR_PHASE, 32'h0, "PHASE after reset");
      track_to_phase(phase);
      if (phase[10:8] == 0) begin
        fail($sformatf("PHASE %08h holds no quadrant, so the clear cannot be seen", phase));
      end

      // STOP keeps the history
      wait (feed_done);
      settle(4);
      reg_write(ADDR_CONTROL, CONTROL_STOP);
      settle(8);
      reg_expect(ADDR_STATUS, 32'h0, "STATUS after STOP", STATUS_ENGINE);
      reg_expect(ADDR_PHASE, phase, "PHASE after STOP");
      settle(1000);
      reg_expect(ADDR_PHASE, phase, "PHASE 1000 cycles after STOP");
      reg_write(ADDR_EVENTS, 32'hFF);
      reg_expect(ADDR_EVENTS, 32'h0, "EVENTS before BIST");

      // BIST entry clears it, with no START before or after
      @(negedge clk);
      bist_en = 1'b1;
      settle(4);
      reg_expect(ADDR_STATUS, STATUS_BIST_ACTIVE, "STATUS in BIST", STATUS_ENGINE);
      settle(4);
      bist_en = 1'b0;
      settle(8);
      reg_expect(ADDR_STATUS, 32'h0, "STATUS after BIST", STATUS_ENGINE);
      reg_expect(ADDR_EVENTS, 32'h1 << EVENT_BIST_EXIT, "EVENTS after BIST");
      reg_expect(ADDR_PHASE, 32'h0, "PHASE after BIST");
    end

    settle(10);
    errors = errors + u_axi.errors;
    $display("test bist_clear: case %s, %0d clk cycles, %0d errors", case_name, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("first error: %s", first_error);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
