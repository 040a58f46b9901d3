// Array sweep after reset and March C- self-test of all 16 macros.
// Out of reset the controller owns the macros and writes zeros into every word, then raises
// sweep_done. A start pulse raises bist_hold. Once the core reports its pipeline idle, the banks
// scrub every set, back-invalidating each L1 copy that the back-pointers show, since the run
// clears them. The controller then takes the macros again and runs up(w0); up(r0,w1); up(r1,w0);
// down(r0,w1); down(r1,w0); up(r0) with one address sequence for both macro kinds. The collars register the
// BIST port, so the macros, bist_active and sweep_done run one cycle behind the sequencer, and the
// fail flags are latched after the collars' last compare.
module mbist_controller (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic pipeline_idle,

  // scrub before the March: the banks read set bist_addr while bist_scrub is high, their read
  // words stand in RD while scrub_current is high, and scrub_set_done reports a cycle later
  output logic bist_scrub,
  output logic scrub_current,
  input  logic scrub_set_done,

  // to the core and the collars
  output logic bist_hold,
  output logic bist_active,
  output logic bist_select,
  output logic bist_ce,
  output logic bist_we,
  output logic [7:0] bist_addr,
  output logic bist_data,
  output logic bist_compare,
  output logic bist_expect,
  output logic bist_clear,
  input  logic [15:0] fail,

  // status
  output logic busy,
  output logic done,
  output logic pass,
  output logic [15:0] fail_flags,
  output logic [15:0] cycles,
  output logic sweep_done
);

  typedef enum logic [2:0] {
    SWEEP,
    IDLE,
    DRAIN,
    SCRUB,
    MARCH,
    SETTLE
  } state_t;

  state_t state;
  logic own;
  logic collar_own;
  logic collar_compare;
  logic [2:0] element;
  logic write_phase;

  logic element_down;
  logic last_op;
  logic last_address;
  logic [2:0] next_element;
  logic [7:0] next_address;
  logic next_write_phase;
  logic scrub_checked;
  logic scrub_step;

  // March C- sequence
  // Elements 0 and 5 have a single write or read, the others a read then a write.
  assign element_down = element == 3'd3 || element == 3'd4;
  assign last_op = write_phase || element == 3'd5;
  assign last_address = element_down ? bist_addr == 8'd0 : bist_addr == 8'd255;

  always_comb begin
    next_element = element;
    next_address = bist_addr;
    next_write_phase = 1'b1;
    if (last_op && !last_address) begin
      next_address = element_down ? bist_addr - 8'd1 : bist_addr + 8'd1;
      next_write_phase = element == 3'd0;
    end else if (last_op) begin
      next_element = element + 3'd1;
      next_address = (next_element == 3'd3 || next_element == 3'd4) ? 8'd255 : 8'd0;
      next_write_phase = 1'b0;
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SWEEP;
      own <= 1'b1;
      bist_ce <= 1'b1;
      write_phase <= 1'b1;
      bist_addr <= 8'd0;
      element <= 3'd0;
      bist_data <= 1'b0;
      bist_hold <= 1'b0;
      bist_clear <= 1'b0;
      sweep_done <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      fail_flags <= 16'd0;
    end else begin
      bist_clear <= 1'b0;
      case (state)
        SWEEP: begin
          bist_addr <= bist_addr + 8'd1;
          if (bist_addr == 8'd255) begin
            state <= IDLE;
            own <= 1'b0;
            bist_ce <= 1'b0;
          end
        end

        // the collars write the last word of the sweep in the first cycle here
        IDLE: begin
          sweep_done <= 1'b1;
          if (start) begin
            state <= DRAIN;
            bist_hold <= 1'b1;
            bist_clear <= 1'b1;
            done <= 1'b0;
            pass <= 1'b0;
            fail_flags <= 16'd0;
          end
        end

        DRAIN: begin
          if (pipeline_idle) begin
            state <= SCRUB;
            bist_addr <= 8'd0;
          end
        end

        // one set at a time in all four banks, three cycles a set when no bank has two copies in it
        SCRUB: begin
          if (scrub_step) begin
            bist_addr <= bist_addr + 8'd1;
          end
          if (scrub_step && bist_addr == 8'd255) begin
            state <= MARCH;
            own <= 1'b1;
            bist_ce <= 1'b1;
            write_phase <= 1'b1;
            bist_addr <= 8'd0;
            element <= 3'd0;
            bist_data <= 1'b0;
          end
        end

        MARCH: begin
          element <= next_element;
          bist_addr <= next_address;
          write_phase <= next_write_phase;
          bist_data <= next_element == 3'd1 || next_element == 3'd3;
          if (last_op && last_address && element == 3'd5) begin
            state <= SETTLE;
            own <= 1'b0;
            bist_ce <= 1'b0;
          end
        end

        // the collars compare the last read two cycles after it
        SETTLE: begin
          if (!bist_compare && !collar_compare) begin
            state <= IDLE;
            bist_hold <= 1'b0;
            done <= 1'b1;
            pass <= fail == 16'd0;
            fail_flags <= fail;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bist_select = own;
  assign bist_we = write_phase;
  assign bist_active = collar_own;
  assign busy = bist_hold;
  assign bist_scrub = state == SCRUB;

  // The words of a new scrub set reach RD in the second cycle after the step, and the banks report
  // on them a cycle later.
  assign scrub_step = scrub_checked && scrub_set_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_current <= 1'b0;
      scrub_checked <= 1'b0;
    end else begin
      scrub_current <= state == SCRUB && !scrub_step;
      scrub_checked <= scrub_current && !scrub_step;
    end
  end

  // collar timing
  always_ff @(posedge clk) begin
    if (rst) begin
      collar_own <= 1'b1;
      collar_compare <= 1'b0;
    end else begin
      collar_own <= own;
      collar_compare <= bist_compare;
    end
  end

  // compare of each read in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_compare <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_compare <= state == MARCH && !write_phase;
      bist_expect <= element == 3'd2 || element == 3'd4;
    end
  end

  // run length
  always_ff @(posedge clk) begin
    if (rst) begin
      cycles <= 16'd0;
    end else if (state == IDLE && start) begin
      cycles <= 16'd0;
    end else if (bist_hold && cycles != 16'hffff) begin
      cycles <= cycles + 16'd1;
    end
  end

endmodule
