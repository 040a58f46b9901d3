// AHB-Lite slave of the register map, in the hclk domain.
// ID and CONFIG answer with no wait state. An access to a core-domain register holds hreadyout low
// while it crosses the register crossing and completes with the returned data. Unsupported sizes,
// misaligned or unmapped addresses, writes to read-only registers and core-domain accesses while
// the core is in reset or sweeping end with the two-cycle ERROR response. CONFIG is sent to the core
// after reset, after each write, and throughout a core reset and sweep.
module ahb_slave
  import resolver_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // AHB-Lite
  input  logic hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic hready,
  output logic hreadyout,
  output logic [31:0] hrdata,
  output logic hresp,

  // core state, from the core clock domain
  input  logic core_ready,

  // register crossing
  output logic access_valid,
  output logic [1:0] access_kind,
  output logic [3:0] access_index,
  output logic [4:0] access_data,
  input  logic access_ready,
  input  logic access_done,
  input  logic [31:0] access_response
);

  localparam logic [3:0] ID_INDEX = REG_ID[5:2];
  localparam logic [3:0] CONFIG_INDEX = REG_CONFIG[5:2];
  localparam logic [3:0] STATUS_INDEX = REG_STATUS[5:2];
  localparam logic [3:0] ERRORS_INDEX = REG_ERRORS[5:2];
  localparam logic [3:0] BIST_CTRL_INDEX = REG_BIST_CTRL[5:2];
  localparam logic [3:0] LAST_INDEX = REG_BIST_CYCLES[5:2];

  typedef enum logic [2:0] {
    IDLE,
    CORE_WAIT,
    CORE_BUSY,
    CORE_DONE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  logic ready_sync;

  logic transfer;
  logic [3:0] index;
  logic mapped;
  logic writable;
  logic core_register;
  logic bad_transfer;

  logic config_write;
  logic read_id;
  logic read_config;
  logic access_write;
  logic [3:0] access_register;
  logic [31:0] read_data;

  logic [2:0] wq_threshold;
  logic parity_enable;
  logic count_enable;
  logic config_dirty;
  logic send_config;
  logic send_access;

  // Kept out of reset, so a core access right after hresetn sees the true core state.
  synchronizer u_ready_sync (
    .clk(clk),
    .rst(1'b0),
    .d(core_ready),
    .q(ready_sync)
  );

  // address phase decode
  assign transfer = hsel && hready && htrans[1];
  assign index = haddr[5:2];
  assign mapped = haddr[11:6] == 6'd0 && index <= LAST_INDEX;
  assign writable = index == CONFIG_INDEX || index == ERRORS_INDEX || index == BIST_CTRL_INDEX;
  assign core_register = index >= STATUS_INDEX;
  assign bad_transfer = hsize != 3'd2 || haddr[1:0] != 2'd0 || !mapped || (hwrite && !writable);

  // transfer state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      config_write <= 1'b0;
      read_id <= 1'b0;
      read_config <= 1'b0;
    end else begin
      case (state)
        // a core in reset or sweeping ends the access with ERROR
        CORE_WAIT: begin
          if (!ready_sync) begin
            state <= ERROR_FIRST;
          end else if (send_access) begin
            state <= CORE_BUSY;
          end
        end

        // A core reset during the crossing ends the transfer here, and the crossing finishes alone.
        // The core's ready falls well before any late acknowledge, so no answer from a core in its
        // sweep is taken.
        CORE_BUSY: begin
          if (!ready_sync) begin
            state <= ERROR_FIRST;
          end else if (access_done) begin
            state <= CORE_DONE;
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end

        default: begin
          config_write <= 1'b0;
          read_id <= 1'b0;
          read_config <= 1'b0;
          state <= IDLE;
          if (transfer) begin
            if (bad_transfer) begin
              state <= ERROR_FIRST;
            end else if (core_register) begin
              state <= CORE_WAIT;
            end else begin
              config_write <= hwrite;
              read_id <= !hwrite && index == ID_INDEX;
              read_config <= !hwrite && index == CONFIG_INDEX;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      access_write <= hwrite;
      access_register <= index;
    end
  end

  assign hreadyout = state == IDLE || state == CORE_DONE || state == ERROR_SECOND;
  assign hresp = state == ERROR_FIRST || state == ERROR_SECOND;

  // CONFIG
  always_ff @(posedge clk) begin
    if (rst) begin
      wq_threshold <= CONFIG_DEFAULT[2:0];
      parity_enable <= CONFIG_DEFAULT[8];
      count_enable <= CONFIG_DEFAULT[16];
    end else if (config_write) begin
      wq_threshold <= hwdata[2:0];
      parity_enable <= hwdata[8];
      count_enable <= hwdata[16];
    end
  end

  // A core reset returns the core's copy to the defaults, so CONFIG is sent again until the core
  // is ready. A write in the cycle of a send marks it for another.
  always_ff @(posedge clk) begin
    if (rst) begin
      config_dirty <= 1'b1;
    end else if (config_write || !ready_sync) begin
      config_dirty <= 1'b1;
    end else if (send_config) begin
      config_dirty <= 1'b0;
    end
  end

  // crossing requests
  assign send_config = config_dirty && access_ready;
  assign send_access = state == CORE_WAIT && ready_sync && access_ready && !config_dirty;
  assign access_valid = send_config || send_access;
  assign access_kind = send_config ? ACCESS_CONFIG : access_write ? ACCESS_WRITE : ACCESS_READ;
  assign access_index = access_register;
  assign access_data = send_config ? {count_enable, parity_enable, wq_threshold} : {4'd0, hwdata[0]};

  always_ff @(posedge clk) begin
    if (state == CORE_BUSY && access_done) begin
      read_data <= access_response;
    end
  end

  // read data
  always_comb begin
    hrdata = 32'd0;
    if (read_id) begin
      hrdata = ID_VALUE;
    end else if (read_config) begin
      hrdata = {15'd0, count_enable, 7'd0, parity_enable, 5'd0, wq_threshold};
    end else if (state == CORE_DONE) begin
      hrdata = read_data;
    end
  end

endmodule
