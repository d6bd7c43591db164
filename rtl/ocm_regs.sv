module ocm_regs
  import ocm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        access_valid,
  input  logic [12:0]                 access_addr,
  input  logic                        access_write,
  input  logic [2:0]                  access_size,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                 access_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                        access_done,
  output logic                        access_error,
  output logic [31:0]                 access_rdata,

  output logic                        otu4_mode,
  output logic [CLIENTS-1:0]          client_enable,
  output logic [CLIENTS-1:0]          client_restart,
  output logic                        ready,
  input  logic                        counter_sweep_done,
  input  logic                        tti_sweep_done,
  input  logic [CLIENTS-1:0]          in_frame,

  input  logic [31:0]                 overflow_drops,
  input  logic [31:0]                 invalid_drops,
  input  logic [CLIENTS-1:0]          overflow_flags,
  output logic [CLIENTS-1:0]          flags_clear,

  input  logic [15:0]                 snapshot_generation,
  input  logic [CLIENTS-1:0][15:0]    tti_generation,

  output logic                        cnt_rd_req,
  output logic                        cnt_rd_snapshot,
  output logic [7:0]                  cnt_rd_addr,
  input  logic                        cnt_rd_ack,
  input  logic [31:0]                 cnt_rd_data,

  output logic                        tti_rd_req,
  output logic                        tti_rd_accepted,
  output logic [7:0]                  tti_rd_addr,
  input  logic                        tti_rd_ack,
  input  logic [31:0]                 tti_rd_data
);

  localparam logic [31:0] ID_VALUE = 32'h4F43_4D31;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h004;
  localparam logic [9:0] ADDR_CLIENT_ENABLE = 10'h008;
  localparam logic [9:0] ADDR_STATUS = 10'h00C;
  localparam logic [9:0] ADDR_OVERFLOW_DROPS = 10'h010;
  localparam logic [9:0] ADDR_INVALID_DROPS = 10'h014;
  localparam logic [9:0] ADDR_OVERFLOW_FLAGS = 10'h018;
  localparam logic [9:0] ADDR_SNAPSHOT_GENERATION = 10'h01C;
  localparam logic [9:0] ADDR_TTI_GENERATION = 10'h040;

  // 1 KiB windows, selected by haddr[12:10]
  localparam logic [2:0] WINDOW_REGISTERS = 3'd0;
  localparam logic [2:0] WINDOW_LIVE = 3'd1;
  localparam logic [2:0] WINDOW_SNAPSHOT = 3'd2;
  localparam logic [2:0] WINDOW_RECEIVED_TTI = 3'd3;
  localparam logic [2:0] WINDOW_ACCEPTED_TTI = 3'd4;

  logic [2:0]  window;
  logic [9:0]  offset;
  logic        aligned;
  logic        in_memory;
  logic        memory_read;
  logic        register_known;
  logic        register_writable;
  logic [31:0] register_value;
  logic [3:0]  tti_client;
  logic        waiting_counter;
  logic        waiting_tti;

  assign window = access_addr[12:10];
  assign offset = access_addr[9:0];
  assign aligned = access_size == 3'd2 && access_addr[1:0] == 2'b00;
  assign in_memory = window >= WINDOW_LIVE && window <= WINDOW_ACCEPTED_TTI && offset < 10'(CLIENTS * 64);
  assign memory_read = aligned && in_memory && !access_write;
  assign tti_client = offset[5:2];

  // register decode
  always_comb begin
    register_known = window == WINDOW_REGISTERS;
    register_writable = 1'b0;
    register_value = '0;
    case (offset)
      ADDR_ID: begin
        register_value = ID_VALUE;
      end
      ADDR_CONTROL: begin
        register_value = 32'(otu4_mode);
        register_writable = 1'b1;
      end
      ADDR_CLIENT_ENABLE: begin
        register_value = 32'(client_enable);
        register_writable = 1'b1;
      end
      ADDR_STATUS: begin
        register_value = {6'd0, in_frame, 15'd0, ready};
      end
      ADDR_OVERFLOW_DROPS: begin
        register_value = overflow_drops;
      end
      ADDR_INVALID_DROPS: begin
        register_value = invalid_drops;
      end
      ADDR_OVERFLOW_FLAGS: begin
        register_value = 32'(overflow_flags);
        register_writable = 1'b1;
      end
      ADDR_SNAPSHOT_GENERATION: begin
        register_value = 32'(snapshot_generation);
      end
      default: begin
        register_known = register_known && offset >= ADDR_TTI_GENERATION && offset < ADDR_TTI_GENERATION + 10'(CLIENTS * 4);
        for (int c = 0; c < CLIENTS; c++) begin
          if (int'(tti_client) == c) begin
            register_value = 32'(tti_generation[c]);
          end
        end
      end
    endcase
  end

  // register writes and restarts
  always_ff @(posedge clk) begin
    if (rst) begin
      otu4_mode <= 1'b0;
      client_enable <= '0;
      client_restart <= '0;
      flags_clear <= '0;
    end else begin
      client_restart <= '0;
      flags_clear <= '0;
      if (access_valid && access_write && aligned && window == WINDOW_REGISTERS) begin
        if (offset == ADDR_CONTROL) begin
          otu4_mode <= access_wdata[0];
          if (access_wdata[0] != otu4_mode) begin
            client_restart <= '1;
          end
        end
        if (offset == ADDR_CLIENT_ENABLE) begin
          client_enable <= access_wdata[CLIENTS-1:0];
          client_restart <= client_enable ^ access_wdata[CLIENTS-1:0];
        end
        if (offset == ADDR_OVERFLOW_FLAGS) begin
          flags_clear <= access_wdata[CLIENTS-1:0];
        end
      end
    end
  end

  // memory reads
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_rd_req <= 1'b0;
      tti_rd_req <= 1'b0;
      waiting_counter <= 1'b0;
      waiting_tti <= 1'b0;
    end else begin
      cnt_rd_req <= access_valid && memory_read && (window == WINDOW_LIVE || window == WINDOW_SNAPSHOT);
      tti_rd_req <= access_valid && memory_read && (window == WINDOW_RECEIVED_TTI || window == WINDOW_ACCEPTED_TTI);
      if (cnt_rd_req) begin
        waiting_counter <= 1'b1;
      end else if (cnt_rd_ack) begin
        waiting_counter <= 1'b0;
      end
      if (tti_rd_req) begin
        waiting_tti <= 1'b1;
      end else if (tti_rd_ack) begin
        waiting_tti <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      cnt_rd_snapshot <= window == WINDOW_SNAPSHOT;
      cnt_rd_addr <= offset[9:2];
      tti_rd_accepted <= window == WINDOW_ACCEPTED_TTI;
      tti_rd_addr <= offset[9:2];
    end
  end

  // answer
  always_ff @(posedge clk) begin
    if (rst) begin
      access_done <= 1'b0;
      access_error <= 1'b0;
    end else begin
      access_done <= (access_valid && !memory_read) || (waiting_counter && cnt_rd_ack) || (waiting_tti && tti_rd_ack);
      access_error <= access_valid && !memory_read && !(aligned && register_known && (!access_write || register_writable));
    end
  end

  always_ff @(posedge clk) begin
    if (waiting_counter) begin
      access_rdata <= cnt_rd_data;
    end else if (waiting_tti) begin
      access_rdata <= tti_rd_data;
    end else begin
      access_rdata <= register_value;
    end
  end

  // READY follows both sweeps since the last core reset
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= counter_sweep_done && tti_sweep_done;
    end
  end

endmodule
