// Same-word hold monitor

// Bound into chol_bank_arbiter by tests/bench/run.sh only, because the sign-off testbench is held
// to the block's ports. It sees only the arbiter's ports, so it works on both revisions.
module chol_hold_monitor (
  input logic            clk,
  input logic            rst_n,
  input logic            abort,
  input logic [3:0]      head_valid,
  input logic [3:0]      head_active,
  input logic [3:0][3:0] head_bank,
  input logic [3:0][6:0] head_row,
  input logic [3:0]      head_half,
  input logic [3:0]      lane_pop,
  input logic [3:0]      write_valid,
  input logic [3:0][3:0] write_bank,
  input logic [3:0][6:0] write_row,
  input logic [3:0]      write_half
);

  localparam int LANES = 4;
  localparam int DEPTH = 8;
  localparam int WRITE_STAGE = 5;

  // keep the lane heads of the last cycles, each with the serial number of its update
  int     serial [LANES];
  int     head_word [DEPTH][LANES];
  int     head_serial [DEPTH][LANES];
  longint cycle;
  int     holds [3][2];
  bit     expect_holds;

  initial begin
    cycle = 0;
    expect_holds = $test$plusargs("expect_holds");
    for (int lane = 0; lane < LANES; lane++) begin
      serial[lane] = 0;
    end
    for (int slot = 0; slot < DEPTH; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        head_word[slot][lane] = -1;
        head_serial[slot][lane] = -1;
      end
    end
    holds = '{'{0, 0}, '{0, 0}, '{0, 0}};
  end

  // Count, for each write, the other updates of its word that stood at a lane head one or two
  // cycles after its issue, the issue being the write's cycle less five.
  always @(posedge clk) begin
    int slot;
    slot = int'(cycle % DEPTH);
    for (int lane = 0; lane < LANES; lane++) begin
      head_word[slot][lane] = (rst_n && head_valid[lane] && head_active[lane])
                              ? int'({head_bank[lane], head_row[lane], head_half[lane]}) : -1;
      head_serial[slot][lane] = serial[lane];
    end

    if (rst_n && !abort && (cycle >= WRITE_STAGE)) begin
      int issue_slot;
      issue_slot = int'((cycle - WRITE_STAGE) % DEPTH);
      for (int lane = 0; lane < LANES; lane++) begin
        if (write_valid[lane]) begin
          int word;
          word = int'({write_bank[lane], write_row[lane], write_half[lane]});
          for (int other = 0; other < LANES; other++) begin
            bit seen;
            seen = 1'b0;
            for (int distance = 1; distance <= 2; distance++) begin
              int later;
              later = int'((cycle - WRITE_STAGE + distance) % DEPTH);
              if (!seen && (head_word[later][other] == word)
                  && ((other != lane) || (head_serial[later][other] != head_serial[issue_slot][lane]))) begin
                holds[distance][(other == lane) ? 0 : 1]++;
                seen = 1'b1;
              end
            end
          end
        end
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n || abort || lane_pop[lane]) begin
        serial[lane]++;
      end
    end
    cycle++;
  end

  // report at the end, and fail a run that must reach both holds and did not
  final begin
    $display("HOLDS same-word updates at distance 1: %0d (same lane %0d, cross lane %0d), at distance 2: %0d (same lane %0d, cross lane %0d)",
             holds[1][0] + holds[1][1], holds[1][0], holds[1][1], holds[2][0] + holds[2][1], holds[2][0], holds[2][1]);
    if (expect_holds && ((holds[1][0] + holds[1][1] == 0) || (holds[2][0] + holds[2][1] == 0))) begin
      $display("BENCH FAIL the run did not reach same-word updates at distances 1 and 2");
    end
  end

endmodule

bind chol_bank_arbiter chol_hold_monitor u_hold_monitor (.*);
