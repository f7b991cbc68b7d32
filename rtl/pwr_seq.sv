module pwr_seq (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic off_req,
  input  logic power_good,
  output logic iso_n,
  output logic trk_clk_en,
  output logic trk_rst_n,
  output logic pwr_rail_on,
  output logic pwr_trk_ready,
  output logic trk_accept
);

  localparam int START_CYCLES = 16;
  localparam int CLEAR_CYCLES = 520;

  typedef enum logic [3:0] {
    RESET,
    UP,
    START,
    CLEAR,
    READY,
    DOWN_ISO,
    DOWN_CLK,
    DOWN_RST,
    RAILOFF,
    OFF
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [9:0] count;
  logic       count_done;

  assign count_done = (state == START) ? (count == 10'(START_CYCLES - 1))
                                       : (count == 10'(CLEAR_CYCLES - 1));

  // next state
  always_comb begin
    state_next = state;
    case (state)
      // the off request register leaves reset with the sequencer, so RESET
      // waits one cycle for its first sample of the port
      RESET: begin
        if (count[0]) begin
          state_next = off_req ? DOWN_ISO : UP;
        end
      end
      UP: begin
        if (power_good) begin
          state_next = START;
        end
      end
      START,
      CLEAR: begin
        if (!power_good) begin
          state_next = DOWN_ISO;
        end else if (count_done) begin
          state_next = (state == START) ? CLEAR : READY;
        end
      end
      READY: begin
        if (off_req || !power_good) begin
          state_next = DOWN_ISO;
        end
      end
      DOWN_ISO: state_next = DOWN_CLK;
      DOWN_CLK: state_next = DOWN_RST;
      DOWN_RST: state_next = RAILOFF;
      RAILOFF: begin
        if (!power_good) begin
          state_next = OFF;
        end
      end
      OFF: begin
        if (!off_req) begin
          state_next = UP;
        end
      end
      default: state_next = RESET;
    endcase
  end

  // state and registered controls
  logic iso_en;
  logic clk_en_q;
  logic trk_run;
  logic rail_on;
  logic ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= RESET;
      count    <= '0;
      iso_en   <= 1'b1;
      clk_en_q <= 1'b0;
      trk_run  <= 1'b0;
      rail_on  <= 1'b1;
      ready_q  <= 1'b0;
    end else begin
      state    <= state_next;
      if (state_next != state) begin
        count <= '0;
      end else if (state == RESET || state == START || state == CLEAR) begin
        count <= count + 10'd1;
      end
      iso_en   <= state_next != READY;

      // a power-down can start in RESET, START or CLEAR, so the first two
      // down steps keep the clock and the reset as they are
      if (state_next != DOWN_ISO) begin
        clk_en_q <= state_next inside {START, CLEAR, READY};
      end
      if (!(state_next inside {DOWN_ISO, DOWN_CLK})) begin
        trk_run <= state_next inside {CLEAR, READY};
      end
      rail_on  <= !(state_next inside {RAILOFF, OFF});
      ready_q  <= state_next == READY;
    end
  end

  // test overrides
  // These are gates after the registers, because the registers shift with
  // the always-on chains.
  assign iso_n      = !iso_en || test_mode;
  assign trk_clk_en = clk_en_q;

  sg13g2_mux2_1 u_rst_mux (
    .A0 (trk_run),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (trk_rst_n)
  );

  sg13g2_or2_1 u_rail_or (
    .A (rail_on),
    .B (test_mode),
    .X (pwr_rail_on)
  );

  assign pwr_trk_ready = ready_q;

  // A word is passed to the switched domain only when the clamps are open in
  // its E1 cycle, as the output port tests. Otherwise an event in the last
  // cycles of CLEAR would write a record and still leave with code OFF.
  assign trk_accept = state_next == READY || test_mode;

endmodule
