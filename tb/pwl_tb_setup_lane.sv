`timescale 1ns/1ps

module pwl_tb_setup_lane (
  input  logic clk,
  input  logic rst_n,
  input  logic stp_valid,
  input  logic stp_ready,
  input  logic stp_header,
  input  logic stp_last,
  output int   errors,
  output int   checks,
  output int   set_waits
);

  localparam int BUFFER = 2;
  localparam int ROUNDS = 4;          // multiplier cycles per kept component
  localparam int SET_REUSE = 7;       // a set is free from this cycle after the beat that ends its primitive
  localparam int SETS = 4;
  localparam int TABLE = 64;
  localparam int RING = 1024;
  localparam int MAX_COMPONENTS = 63;

  longint edge_index = 0;
  int     edges_high = -1;
  bit     judging = 1'b0;
  bit     expect_ready = 1'b0;
  int     reports = 0;

  // Input buffer, oldest beat first
  bit     buffer_header [BUFFER];
  bit     buffer_last [BUFFER];
  int     buffer_count = 0;

  // Admission state since the last core reset
  bit     open = 1'b0;
  int     open_count = 0;
  longint last_kept = -1000;
  bit     set_used [SETS];
  longint set_end [SETS];             // -1 while its primitive is open
  int     headers = 0;
  int     kept = 0;

  initial begin
    errors = 0;
    checks = 0;
    set_waits = 0;
  end

  task automatic report(input string text);
    errors++;
    if (reports < 12) $display("BENCH ERROR t=%0.3f setup lane: %s", $realtime, text);
    reports++;
  endtask

  function automatic void restart();
    buffer_count = 0;
    open = 1'b0;
    open_count = 0;
    last_kept = -1000;
    headers = 0;
    kept = 0;
    for (int s = 0; s < SETS; s++) begin
      set_used[s] = 1'b0;
      set_end[s] = -1;
    end
  endfunction

  function automatic bit set_busy(int s, longint e);
    return set_used[s] && (set_end[s] < 0 || e < set_end[s] + SET_REUSE);
  endfunction

  function automatic int sets_busy(longint e);
    int busy;
    busy = 0;
    for (int s = 0; s < SETS; s++) busy += int'(set_busy(s, e));
    return busy;
  endfunction

  function automatic void end_primitive(longint e);
    for (int s = 0; s < SETS; s++) if (set_used[s] && set_end[s] < 0) set_end[s] = e;
    open = 1'b0;
  endfunction

  function automatic void pop();
    buffer_header[0] = buffer_header[1];
    buffer_last[0] = buffer_last[1];
    buffer_count--;
  endfunction

  // TAKE FROM THE BUFFER
  // Exact while the table and the ring cannot be full, which holds until the 64th header
  // or the 1024th kept component since the reset. After that a wait may be a full table or
  // ring, which the ports do not show, so judging stops until the next core reset.
  function automatic void take(longint e);
    bit header;
    bit last;
    if (buffer_count == 0) return;
    header = buffer_header[0];
    last = buffer_last[0];

    if (header) begin
      if (headers >= TABLE) begin
        judging = 1'b0;
        return;
      end
      if (sets_busy(e) == SETS) begin
        set_waits++;
        return;
      end
      if (open) end_primitive(e);
      if (!last) begin
        int chosen;
        chosen = -1;
        for (int s = SETS - 1; s >= 0; s--) if (!set_busy(s, e)) chosen = s;
        set_used[chosen] = 1'b1;
        set_end[chosen] = -1;
        open = 1'b1;
        open_count = 0;
      end
      headers++;
    end else if (open && open_count < MAX_COMPONENTS) begin
      if (kept >= RING) begin
        judging = 1'b0;
        return;
      end
      if (e < last_kept + ROUNDS) return;
      last_kept = e;
      kept++;
      open_count++;
      if (last) end_primitive(e);
    end else begin
      // dropped, beyond the 63rd component or with no primitive open
      if (open && last) end_primitive(e);
    end
    pop();
  endfunction

  // MODEL AND CHECK
  // Edge e ends cycle e. The values sampled at edge e are those of cycle e, and
  // stp_ready in cycle e+1 reflects the buffer after edge e.
  always @(posedge clk) begin
    edge_index++;

    if (!rst_n) begin
      judging = 1'b0;
      edges_high = -1;
    end else begin
      edges_high++;

      if (judging) begin
        checks++;
        if (stp_ready !== expect_ready) begin
          string head;
          head = (buffer_count == 0) ? "none" : buffer_header[0] ? "header" : "component";
          report($sformatf("stp_ready %b at clk edge %0d, the buffer model expects %b (%0d beats waiting, head %s, %0d sets busy, last kept component at edge %0d, %0d headers and %0d components since the reset)",
                           stp_ready, edge_index, expect_ready, buffer_count, head,
                           sets_busy(edge_index), last_kept, headers, kept));
          judging = 1'b0;
        end
      end

      if (judging) begin
        take(edge_index);
        if (stp_valid && stp_ready) begin
          buffer_header[buffer_count] = stp_header;
          buffer_last[buffer_count] = stp_last;
          buffer_count++;
        end
        expect_ready = (buffer_count < BUFFER);
      end

      // stp_ready rises at the second edge after rst_n is sampled high, with the buffer empty
      if (edges_high == 2) begin
        restart();
        judging = 1'b1;
        expect_ready = 1'b1;
      end
    end
  end

endmodule
