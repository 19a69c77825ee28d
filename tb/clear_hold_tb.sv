module clear_hold_tb;

  timeunit 1ns;
  timeprecision 1ps;

  demod_tb bench ();

  // SELECT CHAINS
  logic [7:0] hold;

  assign hold = {bench.dut.u_mem_comb.bist_hold, bench.dut.u_mem_integ2.bist_hold, bench.dut.u_mem_integ1.bist_hold,
                 bench.dut.u_mem_run.bist_hold, bench.dut.u_mem_prev.bist_hold, bench.dut.u_mem_norm2.bist_hold,
                 bench.dut.u_mem_norm1.bist_hold, bench.dut.u_mem_norm0.bist_hold};

  function automatic void hold_fail(string message);
    $display("BENCH FAIL: %s [%0.1f ns]", message, $realtime);
    bench.errors++;
  endfunction

  // CORE SIDE, AT EACH FALLING EDGE OF CLK
  // A clear write is judged for the rising edge that follows, where a set select chain would keep it from
  // its memory. A clear may start only at an image with CMD.CLEAR, or at the first image after a presetn
  // that ended a test whose select the wrappers had taken.
  longint clear_writes = 0;
  longint held_cycles = 0;
  longint conflicts = 0;
  longint window_images = 0;
  longint late_images = 0;
  longint owed_clears = 0;
  bit     busy_now = 1'b0;
  bit     select_now = 1'b0;
  bit     selected = 1'b0;
  bit     held = 1'b0;
  bit     result_sent = 1'b0;
  bit     clearing_now = 1'b0;
  bit     take_now = 1'b0;
  bit     request_now = 1'b0;
  bit     owed = 1'b0;
  bit     judge = 1'b0;
  bit     presetn_released = 1'b1;

  always @(negedge bench.clk) begin
    if (bench.rst_n === 1'b1) begin
      if (bench.dut.clear_active === 1'b1) clear_writes++;
      if (hold !== 8'h00) held_cycles++;
      if (bench.dut.clear_active === 1'b1 && hold !== 8'h00) begin
        conflicts++;
        if (conflicts <= 8) begin
          hold_fail($sformatf("clear write to entry %0d while select chains 0x%02h hold their memories",
                              bench.dut.clear_addr, hold));
        end
      end
      if (bench.dut.u_ctrl.cfg_take === 1'b1 && bench.dut.bist_select === 1'b0 && bench.dut.u_mbist.busy_q === 1'b1
          && selected) begin
        window_images++;
      end
      if (bench.dut.u_ctrl.cfg_take === 1'b1 && result_sent && bench.dut.u_ctrl.cfg_hold[0] !== 1'b1) late_images++;

      // the image taken at the last rising edge
      if (bench.dut.clearing === 1'b1 && !clearing_now) begin
        if (!take_now || !(request_now || owed)) hold_fail("a clear starts at an image that neither requests nor owes one");
        if (owed && !request_now) owed_clears++;
        owed = 1'b0;
      end
      if (take_now && judge && presetn_released) begin
        if (owed && bench.dut.clearing !== 1'b1) hold_fail("the first image after presetn ended a test that had selected the memories starts no clear");
        judge = 1'b0;
      end
    end
    else begin
      owed = 1'b0;
      judge = 1'b0;
    end

    // where the last test stands
    if (bench.dut.u_mbist.busy_q === 1'b1 && !busy_now) begin
      selected = 1'b0;
      held = 1'b0;
    end
    if (bench.dut.bist_select === 1'b1) selected = 1'b1;
    if (hold !== 8'h00) held = 1'b1;
    if (busy_now && bench.dut.u_mbist.busy_q !== 1'b1 && bench.presetn === 1'b1 && bench.rst_n === 1'b1) begin
      result_sent = 1'b1;
    end
    if (bench.dut.clearing === 1'b1 || bench.rst_n !== 1'b1) result_sent = 1'b0;
    busy_now = bench.dut.u_mbist.busy_q === 1'b1;
    select_now = bench.dut.bist_select === 1'b1;
    clearing_now = bench.dut.clearing === 1'b1;
    take_now = bench.dut.u_ctrl.cfg_take === 1'b1;
    request_now = bench.dut.u_ctrl.cfg_hold[0] === 1'b1;
  end

  // PRESETN DURING A TEST
  // Placed by the state seen at the last falling edge of clk. Once the wrappers have taken the select, the
  // first image after the release must start a clear, and before that it must not.
  longint drain_resets = 0;
  longint march_resets = 0;
  longint tail_resets = 0;
  longint result_resets = 0;

  always @(negedge bench.presetn) begin
    presetn_released = 1'b0;
    if (busy_now && !select_now && !selected) drain_resets++;
    else if (busy_now && select_now) march_resets++;
    else if (busy_now && selected) tail_resets++;
    else if (result_sent) result_resets++;
    if (busy_now || result_sent) begin
      owed = held;
      judge = 1'b1;
    end
    result_sent = 1'b0;
  end

  always @(posedge bench.presetn) presetn_released = 1'b1;

  final begin
    $display("clear_hold_tb: %0d clear writes, %0d cycles with a select chain set, %0d clear writes under one, %0d owed clears",
             clear_writes, held_cycles, conflicts, owed_clears);
    $display("clear_hold_tb: images taken %0d after the select's fall and %0d after the result", window_images,
             late_images);
    $display("clear_hold_tb: presetn %0d times in the drain, %0d in the March elements, %0d after the select's fall, %0d with the result in flight",
             drain_resets, march_resets, tail_resets, result_resets);
  end

endmodule
