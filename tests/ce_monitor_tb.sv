module nhr_ce_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import nhr_pkg::*;

  nhr_tb u_tb ();

  // macro order follows wr_sel
  wire [MACROS-1:0] enable [SLICES];

  assign enable[0] = {
    u_tb.dut.u_slice0.u_adj_bank1.ce,
    u_tb.dut.u_slice0.u_adj_bank0.ce,
    u_tb.dut.u_slice0.u_tunnel.ce,
    u_tb.dut.u_slice0.u_exp_high.ce,
    u_tb.dut.u_slice0.u_exp_low.ce,
    u_tb.dut.u_slice0.u_list_pair1_high.ce,
    u_tb.dut.u_slice0.u_list_pair1_low.ce,
    u_tb.dut.u_slice0.u_list_pair0_high.ce,
    u_tb.dut.u_slice0.u_list_pair0_low.ce,
    u_tb.dut.u_slice0.u_nhg_bank3.ce,
    u_tb.dut.u_slice0.u_nhg_bank2.ce,
    u_tb.dut.u_slice0.u_nhg_bank1.ce,
    u_tb.dut.u_slice0.u_nhg_bank0.ce
  };

  assign enable[1] = {
    u_tb.dut.u_slice1.u_adj_bank1.ce,
    u_tb.dut.u_slice1.u_adj_bank0.ce,
    u_tb.dut.u_slice1.u_tunnel.ce,
    u_tb.dut.u_slice1.u_exp_high.ce,
    u_tb.dut.u_slice1.u_exp_low.ce,
    u_tb.dut.u_slice1.u_list_pair1_high.ce,
    u_tb.dut.u_slice1.u_list_pair1_low.ce,
    u_tb.dut.u_slice1.u_list_pair0_high.ce,
    u_tb.dut.u_slice1.u_list_pair0_low.ce,
    u_tb.dut.u_slice1.u_nhg_bank3.ce,
    u_tb.dut.u_slice1.u_nhg_bank2.ce,
    u_tb.dut.u_slice1.u_nhg_bank1.ce,
    u_tb.dut.u_slice1.u_nhg_bank0.ce
  };

  assign enable[2] = {
    u_tb.dut.u_slice2.u_adj_bank1.ce,
    u_tb.dut.u_slice2.u_adj_bank0.ce,
    u_tb.dut.u_slice2.u_tunnel.ce,
    u_tb.dut.u_slice2.u_exp_high.ce,
    u_tb.dut.u_slice2.u_exp_low.ce,
    u_tb.dut.u_slice2.u_list_pair1_high.ce,
    u_tb.dut.u_slice2.u_list_pair1_low.ce,
    u_tb.dut.u_slice2.u_list_pair0_high.ce,
    u_tb.dut.u_slice2.u_list_pair0_low.ce,
    u_tb.dut.u_slice2.u_nhg_bank3.ce,
    u_tb.dut.u_slice2.u_nhg_bank2.ce,
    u_tb.dut.u_slice2.u_nhg_bank1.ce,
    u_tb.dut.u_slice2.u_nhg_bank0.ce
  };

  assign enable[3] = {
    u_tb.dut.u_slice3.u_adj_bank1.ce,
    u_tb.dut.u_slice3.u_adj_bank0.ce,
    u_tb.dut.u_slice3.u_tunnel.ce,
    u_tb.dut.u_slice3.u_exp_high.ce,
    u_tb.dut.u_slice3.u_exp_low.ce,
    u_tb.dut.u_slice3.u_list_pair1_high.ce,
    u_tb.dut.u_slice3.u_list_pair1_low.ce,
    u_tb.dut.u_slice3.u_list_pair0_high.ce,
    u_tb.dut.u_slice3.u_list_pair0_low.ce,
    u_tb.dut.u_slice3.u_nhg_bank3.ce,
    u_tb.dut.u_slice3.u_nhg_bank2.ce,
    u_tb.dut.u_slice3.u_nhg_bank1.ce,
    u_tb.dut.u_slice3.u_nhg_bank0.ce
  };

  assign enable[4] = {
    u_tb.dut.u_slice4.u_adj_bank1.ce,
    u_tb.dut.u_slice4.u_adj_bank0.ce,
    u_tb.dut.u_slice4.u_tunnel.ce,
    u_tb.dut.u_slice4.u_exp_high.ce,
    u_tb.dut.u_slice4.u_exp_low.ce,
    u_tb.dut.u_slice4.u_list_pair1_high.ce,
    u_tb.dut.u_slice4.u_list_pair1_low.ce,
    u_tb.dut.u_slice4.u_list_pair0_high.ce,
    u_tb.dut.u_slice4.u_list_pair0_low.ce,
    u_tb.dut.u_slice4.u_nhg_bank3.ce,
    u_tb.dut.u_slice4.u_nhg_bank2.ce,
    u_tb.dut.u_slice4.u_nhg_bank1.ce,
    u_tb.dut.u_slice4.u_nhg_bank0.ce
  };

  assign enable[5] = {
    u_tb.dut.u_slice5.u_adj_bank1.ce,
    u_tb.dut.u_slice5.u_adj_bank0.ce,
    u_tb.dut.u_slice5.u_tunnel.ce,
    u_tb.dut.u_slice5.u_exp_high.ce,
    u_tb.dut.u_slice5.u_exp_low.ce,
    u_tb.dut.u_slice5.u_list_pair1_high.ce,
    u_tb.dut.u_slice5.u_list_pair1_low.ce,
    u_tb.dut.u_slice5.u_list_pair0_high.ce,
    u_tb.dut.u_slice5.u_list_pair0_low.ce,
    u_tb.dut.u_slice5.u_nhg_bank3.ce,
    u_tb.dut.u_slice5.u_nhg_bank2.ce,
    u_tb.dut.u_slice5.u_nhg_bank1.ce,
    u_tb.dut.u_slice5.u_nhg_bank0.ce
  };

  assign enable[6] = {
    u_tb.dut.u_slice6.u_adj_bank1.ce,
    u_tb.dut.u_slice6.u_adj_bank0.ce,
    u_tb.dut.u_slice6.u_tunnel.ce,
    u_tb.dut.u_slice6.u_exp_high.ce,
    u_tb.dut.u_slice6.u_exp_low.ce,
    u_tb.dut.u_slice6.u_list_pair1_high.ce,
    u_tb.dut.u_slice6.u_list_pair1_low.ce,
    u_tb.dut.u_slice6.u_list_pair0_high.ce,
    u_tb.dut.u_slice6.u_list_pair0_low.ce,
    u_tb.dut.u_slice6.u_nhg_bank3.ce,
    u_tb.dut.u_slice6.u_nhg_bank2.ce,
    u_tb.dut.u_slice6.u_nhg_bank1.ce,
    u_tb.dut.u_slice6.u_nhg_bank0.ce
  };

  assign enable[7] = {
    u_tb.dut.u_slice7.u_adj_bank1.ce,
    u_tb.dut.u_slice7.u_adj_bank0.ce,
    u_tb.dut.u_slice7.u_tunnel.ce,
    u_tb.dut.u_slice7.u_exp_high.ce,
    u_tb.dut.u_slice7.u_exp_low.ce,
    u_tb.dut.u_slice7.u_list_pair1_high.ce,
    u_tb.dut.u_slice7.u_list_pair1_low.ce,
    u_tb.dut.u_slice7.u_list_pair0_high.ce,
    u_tb.dut.u_slice7.u_list_pair0_low.ce,
    u_tb.dut.u_slice7.u_nhg_bank3.ce,
    u_tb.dut.u_slice7.u_nhg_bank2.ce,
    u_tb.dut.u_slice7.u_nhg_bank1.ce,
    u_tb.dut.u_slice7.u_nhg_bank0.ce
  };

  longint seen [SLICES][MACROS];
  longint seen_traffic [SLICES][MACROS];
  longint traffic_cycles = 0;
  longint unknown = 0;
  longint violations = 0;
  longint missed = 0;
  longint cycles = 0;

  initial
    foreach (seen[s, m]) begin
      seen[s][m] = 0;
      seen_traffic[s][m] = 0;
    end

  // compared in mid-cycle with the bench's enables for the cycle, only while it can predict every one
  always @(negedge u_tb.clk)
    if (u_tb.ce_window) begin
      cycles++;
      if (u_tb.traffic_window)
        traffic_cycles++;
      for (int s = 0; s < SLICES; s++)
        for (int m = 0; m < MACROS; m++) begin
          if (enable[s][m] === 1'b1) begin
            seen[s][m]++;
            if (u_tb.traffic_window)
              seen_traffic[s][m]++;
            if (u_tb.ce_now[s][m] !== 1'b1) begin
              violations++;
              if (violations <= 10)
                $display("CE cycle %0d slice %0d macro %0d enabled with no read or write", u_tb.cycle, s, m);
            end
          end else if (enable[s][m] === 1'b0) begin
            if (u_tb.ce_now[s][m] === 1'b1)
              missed++;
          end else begin
            unknown++;
          end
        end
    end

  function automatic longint enabled(bit traffic, int first, int last);
    longint total;
    total = 0;
    for (int s = 0; s < SLICES; s++)
      for (int m = first; m <= last; m++)
        total += traffic ? seen_traffic[s][m] : seen[s][m];
    return total;
  endfunction

  function automatic string kinds(bit traffic);
    return $sformatf("nhg %0d list %0d expansion %0d tunnel %0d adjacency %0d (256x64 %0d, 256x128 %0d)",
                     enabled(traffic, 0, 3), enabled(traffic, 4, 7), enabled(traffic, 8, 9), enabled(traffic, 10, 10),
                     enabled(traffic, 11, 12), enabled(traffic, 0, 3) + enabled(traffic, 11, 12),
                     enabled(traffic, 4, 10));
  endfunction

  final begin
    int differences;
    differences = 0;
    for (int s = 0; s < SLICES; s++)
      for (int m = 0; m < MACROS; m++)
        if (seen[s][m] != u_tb.ce_expected[s][m]) begin
          $display("CE slice %0d macro %0d: %0d cycles enabled, %0d expected", s, m, seen[s][m],
                   u_tb.ce_expected[s][m]);
          differences++;
        end
    $display("CE FIGURES test=%s: %0d cycles x %0d slices, enabled macro cycles %s, violations %0d, missed %0d",
             u_tb.test_name, cycles, SLICES, kinds(0), violations, missed);
    if (traffic_cycles != 0)
      $display("CE FIGURES test=%s traffic frames: %0d cycles x %0d slices, enabled macro cycles %s", u_tb.test_name,
               traffic_cycles, SLICES, kinds(1));
    if (unknown != 0)
      $display("CE %0d enable samples unknown", unknown);
    if (!u_tb.ce_exact)
      $display("CE expected counts are not exact: lookups read entries that a reset left undecided");
    if (!u_tb.bench_done)
      $display("CE bench did not finish");
    if (differences == 0 && violations == 0 && missed == 0 && unknown == 0 && u_tb.ce_exact && u_tb.bench_done) begin
      $display("CE PASS");
    end else begin
      $display("CE FAIL: %0d differences, %0d violations, %0d missed", differences, violations, missed);
      $error("chip enable counts differ");
    end
  end

endmodule
