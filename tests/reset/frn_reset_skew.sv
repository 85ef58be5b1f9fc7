// Reset flip-flops of the kit with a skewed reset tree and first stages that can resolve late
`timescale 1ns/1ps

package frn_reset_skew;

  // Every flop draws its own delay in [0, max_delay) from its instance name and the seed.
  int unsigned seed = 0;
  real         max_delay = 0.0;
  int          flops = 0;

  // Late resolution of first stages
  real         late_window = 0.0;
  int unsigned case_seed = 0;
  realtime     case_start = 0.0;
  int          first_stages = 0;
  int          late_in_case = 0;
  int          samples [string];
  int          resolved_late [string];
  bit          listed [string];
  bit          list_read = 1'b0;
  bit          list_missing = 1'b0;

  function automatic int unsigned name_hash(string name);
    int unsigned hash = 32'h811c_9dc5;
    foreach (name[i])
      hash = (hash ^ name[i]) * 32'h0100_0193;
    return hash;
  endfunction

  function automatic int unsigned mix(int unsigned value);
    value = (value ^ (value >> 16)) * 32'h85eb_ca6b;
    value = (value ^ (value >> 13)) * 32'hc2b2_ae35;
    return value ^ (value >> 16);
  endfunction

  function automatic real draw(int unsigned name);
    return max_delay * mix(name ^ (seed * 32'h9e37_79b9)) / 4294967296.0;
  endfunction

  // +late_flops=FILE names the first stages, one instance of the netlist a line
  function automatic bit first_stage(string flop_name);
    string file;
    string line;
    int    handle;
    if (!list_read) begin
      list_read = 1'b1;
      if ($value$plusargs("late_flops=%s", file)) begin
        handle = $fopen(file, "r");
        if (handle == 0)
          list_missing = 1'b1;
        else begin
          while ($fgets(line, handle)) begin
            while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == " "))
              line = line.substr(0, line.len() - 2);
            if (line.len() > 0)
              listed[line] = 1'b1;
          end
          $fclose(handle);
        end
      end
    end
    return listed.exists(flop_name);
  endfunction

  // the register a flop belongs to, without its bit and the synthesis suffix
  function automatic string register_name(string flop_name);
    int last = flop_name.len() - 1;
    foreach (flop_name[i])
      if (flop_name[i] == "$") begin
        last = i - 1;
        break;
      end
    if (last >= 0 && flop_name[last] == "]")
      while (last > 0 && flop_name[last] != "[")
        last--;
    else
      last++;
    return flop_name.substr(0, last - 1);
  endfunction

  // Old or new value of a sample in the window, the same when the case runs again
  function automatic bit resolves_late(int unsigned name, realtime now);
    longint      picoseconds = longint'((now - case_start) * 1000.0);
    int unsigned mixed = mix(name ^ mix(case_seed ^ 32'h2545_f491) ^ mix(picoseconds[31:0] ^ 32'h5bd1_e995));
    return mixed[31];
  endfunction

endpackage

// Only the assertion of RESET_B is delayed. Release stays immediate because it is synchronous
// in this design, and recovery to the clock is the timing analysis's concern.
//
// A first stage samples the other clock domain or a reset input. When its D, or for a reset
// synchronizer the release of RESET_B, changed less than late_window before the clock edge, it
// takes the old or the new value at random. A change in the time step of the edge itself does not
// count, since with gates of no delay that is where every change from the flop's own domain lands.
module frn_reset_skew_flop (
  output reg Q,
  input      CLK,
  input      D,
  input      RESET_B
);

  int unsigned name;
  int unsigned falls = 0;
  int unsigned landed = 0;
  reg          cleared = 1'bx;
  bit          first_stage = 1'b0;
  string       register;
  realtime     changed = -1.0e6;
  realtime     released = -1.0e6;
  reg          settled = 1'bx;
  reg          previous = 1'bx;

  initial begin
    string path;
    int    dots;
    int    start;
    path = $sformatf("%m");
    dots = 0;
    start = 0;
    name = frn_reset_skew::name_hash(path);
    frn_reset_skew::flops++;

    // bench, instance of frn, then the cell's instance up to .flop
    foreach (path[i])
      if (path[i] == "." && dots < 2) begin
        dots++;
        start = i + 1;
      end
    first_stage = frn_reset_skew::first_stage(path.substr(start, path.len() - 6));
    if (first_stage) begin
      register = frn_reset_skew::register_name(path.substr(start, path.len() - 6));
      frn_reset_skew::first_stages++;
    end
  end

  // reset as this flop sees it
  always @(RESET_B)
    if (RESET_B === 1'b1) begin
      falls++;
      cleared = 1'b0;
      released = $realtime;
    end else if (RESET_B === 1'b0) begin
      falls++;
      landed <= #(frn_reset_skew::draw(name)) falls;
    end else begin
      falls++;
      cleared = 1'bx;
    end

  // A release in the meantime makes a pending assertion stale.
  always @(landed)
    if (landed == falls && RESET_B === 1'b0)
      cleared = 1'b1;

  // D before the first change in the window
  always @(D)
    if (first_stage) begin
      if ($realtime - changed >= frn_reset_skew::late_window)
        previous = settled;
      changed = $realtime;
      settled = D;
    end

  function automatic bit in_window(realtime time_of_change);
    return frn_reset_skew::late_window > 0.0 && time_of_change < $realtime
           && $realtime - time_of_change < frn_reset_skew::late_window;
  endfunction

  function automatic logic resolve(logic old);
    if (old === D)
      return D;
    frn_reset_skew::samples[register]++;
    if (!frn_reset_skew::resolves_late(name, $realtime))
      return D;
    frn_reset_skew::resolved_late[register]++;
    frn_reset_skew::late_in_case++;
    return old;
  endfunction

  always @(posedge CLK)
    if (cleared === 1'b0) begin
      if (first_stage && in_window(released))
        Q <= resolve(1'b0);
      else if (first_stage && in_window(changed))
        Q <= resolve(previous);
      else
        Q <= D;
    end else if (cleared === 1'b1)
      Q <= 1'b0;
    else if (!(D === 1'b0 && Q === 1'b0))
      Q <= 1'bx;

  always @(cleared)
    if (cleared === 1'b1)
      Q <= 1'b0;
    else if (cleared !== 1'b0 && Q !== 1'b0)
      Q <= 1'bx;

endmodule

module sg13g2_dfrbpq_1 (output Q, input CLK, input D, input RESET_B);
  frn_reset_skew_flop flop (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
endmodule

module sg13g2_dfrbpq_2 (output Q, input CLK, input D, input RESET_B);
  frn_reset_skew_flop flop (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
endmodule

module sg13g2_dfrbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B);
  frn_reset_skew_flop flop (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign Q_N = ~Q;
endmodule

module sg13g2_dfrbp_2 (output Q, output Q_N, input CLK, input D, input RESET_B);
  frn_reset_skew_flop flop (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign Q_N = ~Q;
endmodule

// scan flops, as the layout stitches them
module sg13g2_sdfrbpq_1 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  frn_reset_skew_flop flop (.Q(Q), .CLK(CLK), .D(SCE ? SCD : D), .RESET_B(RESET_B));
endmodule

module sg13g2_sdfrbpq_2 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  frn_reset_skew_flop flop (.Q(Q), .CLK(CLK), .D(SCE ? SCD : D), .RESET_B(RESET_B));
endmodule

module sg13g2_sdfrbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
  frn_reset_skew_flop flop (.Q(Q), .CLK(CLK), .D(SCE ? SCD : D), .RESET_B(RESET_B));
  assign Q_N = ~Q;
endmodule

module sg13g2_sdfrbp_2 (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
  frn_reset_skew_flop flop (.Q(Q), .CLK(CLK), .D(SCE ? SCD : D), .RESET_B(RESET_B));
  assign Q_N = ~Q;
endmodule
