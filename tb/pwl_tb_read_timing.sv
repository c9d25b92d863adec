`timescale 1ns/1ps

module pwl_tb_read_timing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  rd_req_valid,
  input  logic [3:0]  rd_req_ready,
  input  logic [63:0] rd_req_addr,
  input  logic [3:0]  rd_rsp_valid,
  input  logic        stp_valid,
  input  logic        stp_ready,
  input  logic        stp_header,
  output int          errors,
  output int          exact_checks,
  output int          bound_checks,
  output int          max_latency
);

  localparam int CONFLICT_FREE = 4;
  localparam int WORST = 12;
  localparam int SETUP_QUIET = 64;

  localparam int DEPTH = 32;

  // Reads in flight per core, oldest at the head
  longint sample_edge [4][DEPTH];
  int     bank [4][DEPTH];          // 4 for an out-of-range address
  bit     known_free [4][DEPTH];    // conflict-free by construction
  int     head [4];
  int     count [4];

  longint edge_index = 0;
  longint last_component = -1000;
  int     reports = 0;

  initial begin
    errors = 0;
    exact_checks = 0;
    bound_checks = 0;
    max_latency = 0;
    for (int c = 0; c < 4; c++) begin
      head[c] = 0;
      count[c] = 0;
    end
  end

  task automatic report(input string text);
    errors++;
    if (reports < 16) $display("BENCH ERROR t=%0.3f read timing: %s", $realtime, text);
    reports++;
  endtask

  // A read is classed conflict-free only when the ports prove it: setup idle for long
  // enough that no plane-equation write is pending, every earlier read of its core
  // already proven granted, and no other core's read on its bank whose grant is unknown.
  function automatic bit proven_free(int core, int target, longint e);
    if (target < 4 && e - last_component <= SETUP_QUIET) return 1'b0;
    for (int k = 0; k < count[core]; k++) begin
      int i;
      i = (head[core] + k) % DEPTH;
      if (!known_free[core][i] || sample_edge[core][i] >= e) return 1'b0;
    end
    if (target == 4) return 1'b1;
    for (int c = 0; c < 4; c++) begin
      if (c == core) continue;
      for (int k = 0; k < count[c]; k++) begin
        int i;
        i = (head[c] + k) % DEPTH;
        if (bank[c][i] == target && (!known_free[c][i] || sample_edge[c][i] >= e)) return 1'b0;
      end
      if (rd_req_valid[c] && rd_req_ready[c] && rd_req_addr[16*c +: 16] < 16'd1024 && int'(rd_req_addr[16*c +: 2]) == target)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    int latency;
    edge_index++;

    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        head[c] = 0;
        count[c] = 0;
      end
    end else begin
      // returns, driven one edge before they are sampled here
      for (int c = 0; c < 4; c++) begin
        if (rd_rsp_valid[c] === 1'b1) begin
          if (count[c] == 0) begin
            report($sformatf("rd_rsp_valid[%0d] with no read outstanding", c));
          end else begin
            int h;
            h = head[c];
            latency = int'(edge_index - 1 - sample_edge[c][h]);
            bound_checks++;
            if (latency > max_latency) max_latency = latency;
            if (latency > WORST) report($sformatf("core %0d read sampled at edge %0d returned with latency %0d", c, sample_edge[c][h], latency));
            if (known_free[c][h]) begin
              exact_checks++;
              if (latency != CONFLICT_FREE)
                report($sformatf("core %0d conflict-free read sampled at edge %0d (bank %0d) returned with latency %0d",
                                 c, sample_edge[c][h], bank[c][h], latency));
            end
            head[c] = (head[c] + 1) % DEPTH;
            count[c]--;
          end
        end
      end
      for (int c = 0; c < 4; c++) begin
        if (count[c] > 0 && edge_index - 1 - sample_edge[c][head[c]] > WORST) begin
          report($sformatf("core %0d read sampled at edge %0d has not returned within %0d edges", c, sample_edge[c][head[c]], WORST));
          head[c] = (head[c] + 1) % DEPTH;
          count[c]--;
        end
      end

      // requests sampled at this edge
      for (int c = 0; c < 4; c++) begin
        if (rd_req_valid[c] && rd_req_ready[c]) begin
          int target;
          bit free;
          target = (rd_req_addr[16*c +: 16] >= 16'd1024) ? 4 : int'(rd_req_addr[16*c +: 2]);
          free = proven_free(c, target, edge_index);
          if (count[c] < DEPTH) begin
            int i;
            i = (head[c] + count[c]) % DEPTH;
            sample_edge[c][i] = edge_index;
            bank[c][i] = target;
            known_free[c][i] = free;
            count[c]++;
          end else begin
            report($sformatf("core %0d has more than %0d reads in flight", c, DEPTH));
          end
        end
      end
    end

    if (stp_valid && stp_ready && !stp_header) last_component = edge_index;
  end

endmodule
