module nhr_gate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import nhr_pkg::*;

  // a lookup holds a valid bit in the slice from edge 4 to edge 12
  localparam int STAGES = 9;

  nhr_tb u_tb ();

  // root gate pins and slice ports: enable, test enable, rst_n, act_next, req_valid, wr_valid
  wire [5:0] probe [SLICES];

  assign probe[0] = {
    u_tb.dut.u_slice0.u_root.u_root_gate.enable,
    u_tb.dut.u_slice0.u_root.u_root_gate.test_enable,
    u_tb.dut.u_slice0.rst_n,
    u_tb.dut.u_slice0.act_next,
    u_tb.dut.u_slice0.req_valid,
    u_tb.dut.u_slice0.wr_valid
  };

  assign probe[1] = {
    u_tb.dut.u_slice1.u_root.u_root_gate.enable,
    u_tb.dut.u_slice1.u_root.u_root_gate.test_enable,
    u_tb.dut.u_slice1.rst_n,
    u_tb.dut.u_slice1.act_next,
    u_tb.dut.u_slice1.req_valid,
    u_tb.dut.u_slice1.wr_valid
  };

  assign probe[2] = {
    u_tb.dut.u_slice2.u_root.u_root_gate.enable,
    u_tb.dut.u_slice2.u_root.u_root_gate.test_enable,
    u_tb.dut.u_slice2.rst_n,
    u_tb.dut.u_slice2.act_next,
    u_tb.dut.u_slice2.req_valid,
    u_tb.dut.u_slice2.wr_valid
  };

  assign probe[3] = {
    u_tb.dut.u_slice3.u_root.u_root_gate.enable,
    u_tb.dut.u_slice3.u_root.u_root_gate.test_enable,
    u_tb.dut.u_slice3.rst_n,
    u_tb.dut.u_slice3.act_next,
    u_tb.dut.u_slice3.req_valid,
    u_tb.dut.u_slice3.wr_valid
  };

  assign probe[4] = {
    u_tb.dut.u_slice4.u_root.u_root_gate.enable,
    u_tb.dut.u_slice4.u_root.u_root_gate.test_enable,
    u_tb.dut.u_slice4.rst_n,
    u_tb.dut.u_slice4.act_next,
    u_tb.dut.u_slice4.req_valid,
    u_tb.dut.u_slice4.wr_valid
  };

  assign probe[5] = {
    u_tb.dut.u_slice5.u_root.u_root_gate.enable,
    u_tb.dut.u_slice5.u_root.u_root_gate.test_enable,
    u_tb.dut.u_slice5.rst_n,
    u_tb.dut.u_slice5.act_next,
    u_tb.dut.u_slice5.req_valid,
    u_tb.dut.u_slice5.wr_valid
  };

  assign probe[6] = {
    u_tb.dut.u_slice6.u_root.u_root_gate.enable,
    u_tb.dut.u_slice6.u_root.u_root_gate.test_enable,
    u_tb.dut.u_slice6.rst_n,
    u_tb.dut.u_slice6.act_next,
    u_tb.dut.u_slice6.req_valid,
    u_tb.dut.u_slice6.wr_valid
  };

  assign probe[7] = {
    u_tb.dut.u_slice7.u_root.u_root_gate.enable,
    u_tb.dut.u_slice7.u_root.u_root_gate.test_enable,
    u_tb.dut.u_slice7.rst_n,
    u_tb.dut.u_slice7.act_next,
    u_tb.dut.u_slice7.req_valid,
    u_tb.dut.u_slice7.wr_valid
  };

  // cycles since each slice last saw its reset, act_next, or a request or write on its ports
  int since_reset [SLICES];
  int since_act [SLICES];
  int since_transfer [SLICES];
  bit armed [SLICES];

  longint cycles = 0;
  longint idle_cycles = 0;
  longint open_idle = 0;
  longint test_high = 0;
  longint unknown = 0;

  initial
    for (int s = 0; s < SLICES; s++) begin
      since_reset[s] = 1 << 20;
      since_act[s] = 1 << 20;
      since_transfer[s] = 1 << 20;
      armed[s] = 0;
    end

  // judged in mid-cycle, where the gate's latch follows its enable. a cycle is idle when the previous one had
  // neither reset nor act_next, and no request or write entered in the last STAGES cycles
  always @(negedge u_tb.clk) begin
    cycles++;
    for (int s = 0; s < SLICES; s++) begin
      logic enable;
      logic test_enable;
      bit idle;
      enable = probe[s][5];
      test_enable = probe[s][4];
      idle = armed[s] && since_reset[s] >= 1 && since_act[s] >= 1 && since_transfer[s] >= STAGES;
      if (u_tb.scan_en === 1'b0 && u_tb.scan_mode === 1'b0 && armed[s]) begin
        if (test_enable !== 1'b0) begin
          test_high++;
          if (test_high <= 10)
            $display("GATE cycle %0d slice %0d: test enable %b in functional mode", u_tb.cycle, s, test_enable);
        end
        if (idle) begin
          idle_cycles++;
          if (enable === 1'b1) begin
            open_idle++;
            if (open_idle <= 10)
              $display("GATE cycle %0d slice %0d: root gate enabled while idle", u_tb.cycle, s);
          end else if (enable !== 1'b0) begin
            unknown++;
          end
        end
      end

      // history for the next cycle
      since_reset[s] = probe[s][3] === 1'b1 ? since_reset[s] + 1 : 0;
      since_act[s] = probe[s][2] === 1'b0 ? since_act[s] + 1 : 0;
      since_transfer[s] = probe[s][1:0] === 2'b00 ? since_transfer[s] + 1 : 0;
      if (probe[s][3] === 1'b0)
        armed[s] = 1;
    end
  end

  final begin
    $display("GATE FIGURES test=%s: %0d cycles x %0d slices, %0d idle slice cycles, %0d with the root gate enabled, %0d with test enable high, %0d unknown",
             u_tb.test_name, cycles, SLICES, idle_cycles, open_idle, test_high, unknown);
    if (!u_tb.bench_done)
      $display("GATE bench did not finish");
    if (idle_cycles == 0)
      $display("GATE no idle cycle was judged");
    if (open_idle == 0 && test_high == 0 && unknown == 0 && idle_cycles != 0 && u_tb.bench_done) begin
      $display("GATE PASS");
    end else begin
      $display("GATE FAIL: %0d idle cycles with the root gate enabled, %0d with test enable high, %0d unknown", open_idle,
               test_high, unknown);
      $error("root gate enabled while idle");
    end
  end

endmodule
