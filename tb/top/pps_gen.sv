`timescale 1ns/1ps

module pps_gen (
  input  logic clk_sys,
  output logic pps
);

  import tb_pkg::*;

  // edges are launched this long after a clk_sys edge, so the first
  // clk_sys edge that samples them high is the next one
  real offset = 3.1;
  int period = 12000;
  int width = 400;
  bit enabled = 0;
  longint cycle = -1;
  longint next_edge = -1;
  longint glitch_at = -1;
  int glitch_width = 6;
  int shift = 0;

  // per-second plan, consumed one entry per nominal edge
  pps_kind_t plan_kind[$];
  int plan_amount[$];

  // first clk_sys edge that samples each rising pps edge high
  longint sampled_edges[$];
  int edges_sent = 0;

  bit skip_next = 0;
  longint pending_edges[$];

  initial pps = 1'b0;

  task automatic start(longint first_edge);
    next_edge = first_edge;
    enabled = 1;
  endtask

  task automatic stop();
    enabled = 0;
  endtask

  task automatic plan(pps_kind_t kind, int amount = 0);
    plan_kind.push_back(kind);
    plan_amount.push_back(amount);
    schedule_early();
  endtask

  // an early edge replaces the next nominal one, if there is still time
  task automatic schedule_early();
    int amount;
    if (skip_next || plan_kind.size() == 0 || plan_kind[0] != PPS_EARLY) return;
    amount = plan_amount[0];
    if (amount <= 0 || amount >= period) begin
      error("pps early amount out of range");
      void'(plan_kind.pop_front());
      void'(plan_amount.pop_front());
    end else if (next_edge - amount > cycle) begin
      void'(plan_kind.pop_front());
      void'(plan_amount.pop_front());
      pending_edges.push_back(next_edge - amount);
      skip_next = 1;
    end
  endtask

  // a short pulse at a fraction of the second, outside the window
  task automatic glitch(real fraction);
    glitch_at = next_edge - period + longint'(fraction * period);
    if (glitch_at <= cycle) glitch_at += period;
  endtask

  // permanent phase jump of the receiver
  task automatic jump(int cycles);
    shift += cycles;
    next_edge += cycles;
  endtask

  // pulses as cycle intervals, so the output has one delayed assignment
  longint pulse_end [$];
  task automatic fire(longint at_cycle, int pulse_width);
    pulse_end.push_back(at_cycle + pulse_width);
    sampled_edges.push_back(at_cycle + 1);
    edges_sent++;
  endtask

  // one process, so the level is taken after this cycle's pulses are fired, and
  // the delayed assignment is scheduled only when the level changes
  bit level_sent = 1'b0;

  always @(posedge clk_sys) begin
    pps_kind_t kind;
    int amount;
    bit level;
    cycle++;
    if (enabled && cycle == glitch_at) begin
      fire(cycle, glitch_width);
      glitch_at = -1;
    end

    if (pending_edges.size() > 0 && pending_edges[0] == cycle) begin
      void'(pending_edges.pop_front());
      fire(cycle, width);
    end

    if (enabled && cycle == next_edge) begin
      if (skip_next)
        skip_next = 0;
      else begin
        kind = PPS_NORMAL;
        amount = 0;
        if (plan_kind.size() > 0 && plan_kind[0] != PPS_EARLY) begin
          kind = plan_kind.pop_front();
          amount = plan_amount.pop_front();
        end
        case (kind)
          PPS_NORMAL: fire(cycle, width);
          PPS_LATE: pending_edges.push_back(cycle + amount);
          default: ;
        endcase
      end
      next_edge += period;
      schedule_early();
    end

    for (int i = pulse_end.size() - 1; i >= 0; i--)
      if (pulse_end[i] <= cycle) pulse_end.delete(i);
    level = pulse_end.size() > 0;
    if (level != level_sent) begin
      pps <= #(offset) level;
      level_sent = level;
    end
  end

endmodule
