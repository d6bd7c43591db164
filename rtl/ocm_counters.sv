module ocm_counters
  import ocm_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          pm_tick,

  input  logic          record_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  event_record_t record,
  // verilator lint_on UNUSEDSIGNAL

  input  logic          cnt_rd_req,
  input  logic          cnt_rd_snapshot,
  input  logic [7:0]    cnt_rd_addr,
  output logic          cnt_rd_ack,
  output logic [31:0]   cnt_rd_data,

  output logic [15:0]   snapshot_generation,
  output logic          sweep_done
);

  // a backlog holds at most a frame-end and an out-of-frame record of every client
  localparam int FIFO_DEPTH = 2 * CLIENTS;
  localparam int COPY_WORDS = CLIENTS * 16;

  typedef enum logic [1:0] {
    READ_NONE = 2'd0,
    READ_UPDATE = 2'd1,
    READ_AHB = 2'd2,
    READ_COPY = 2'd3
  } read_kind_e;

  typedef struct packed {
    read_kind_e kind;
    logic [7:0] addr;
    logic [6:0] increment;
  } read_tag_t;

  // the record less its MFAS, which no counter uses
  typedef struct packed {
    logic [3:0] client;
    logic [6:0] fec_errored;
    logic [3:0] bip_errors;
    logic [3:0] bei_biae;
    logic bdi;
    logic iae;
    logic fas_error;
    logic out_of_frame;
    logic out_of_multiframe;
    logic tti_accepted;
    logic tti_unstable;
  } counted_t;

  counted_t [FIFO_DEPTH-1:0] fifo;
  logic [4:0]          fifo_head;
  logic [4:0]          fifo_tail;
  logic [4:0]          fifo_count;
  counted_t            entry;
  logic                fifo_pop;

  logic [15:0][6:0]    increment;
  logic [15:0]         nonzero;
  logic [3:0]          head_client;
  logic [15:0][6:0]    head_increment;
  logic [15:0]         head_mask;
  logic                head_record;
  logic                record_port;
  logic                record_macro;
  logic [3:0]          pick;
  logic [15:0]         pick_onehot;
  logic [7:0]          pick_addr;
  logic                hazard;

  logic                pm_level;
  logic                pm_seen;
  logic                copy_pending;
  logic                copy_active;
  logic [7:0]          copy_addr;

  logic [8:0]          sweep_count;
  logic                sweeping;

  logic                ahb_pending;
  logic                ahb_snapshot;
  logic [7:0]          ahb_addr;

  logic                live_ce;
  logic                live_we;
  logic [7:0]          live_addr;
  logic [31:0]         live_wdata;
  logic [31:0]         live_rdata;
  logic [31:0]         live_q;
  read_tag_t           tag_port;
  read_tag_t           tag_macro;
  read_tag_t           tag_data;

  logic                snap_ce;
  logic                snap_we;
  logic [7:0]          snap_addr;
  logic [31:0]         snap_wdata;
  logic [31:0]         snap_rdata;
  logic [31:0]         snap_q;
  logic                snap_read_port;
  logic                snap_read_macro;
  logic                snap_read_data;
  logic                copy_last_write;

  logic                issue_ahb_live;
  logic                issue_ahb_snap;
  logic                issue_copy;
  logic                issue_update;
  logic                live_write;

  // pm_tick edge, the synchronizer has no reset
  ocm_sync u_pm_sync (
    .clk(clk),
    .d(pm_tick),
    .q(pm_level)
  );

  always_ff @(posedge clk) begin
    pm_seen <= pm_level;
  end

  // record FIFO
  assign entry = fifo[fifo_head];

  always_ff @(posedge clk) begin
    if (record_valid) begin
      fifo[fifo_tail] <= record[31:6];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (record_valid) begin
        fifo_tail <= fifo_tail == 5'(FIFO_DEPTH - 1) ? '0 : fifo_tail + 1'b1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head == 5'(FIFO_DEPTH - 1) ? '0 : fifo_head + 1'b1;
      end
      fifo_count <= fifo_count + 5'(record_valid) - 5'(fifo_pop);
    end
  end

  a_fifo_room: assert property (@(posedge clk) disable iff (rst)
    record_valid |-> fifo_count < 5'(FIFO_DEPTH) || fifo_pop);

  // increments of the next record
  always_comb begin
    increment = '0;
    increment[CNT_FRAMES] = 7'd1;
    increment[CNT_FEC_ERRORED_CODEWORDS] = entry.fec_errored;
    increment[CNT_FEC_ERRORED_FRAMES] = 7'(entry.fec_errored != '0);
    increment[CNT_BIP_ERRORS] = 7'(entry.bip_errors);
    increment[CNT_BIP_ERRORED_FRAMES] = 7'(entry.bip_errors != '0);
    increment[CNT_BEI_ERRORS] = entry.bei_biae <= 4'd8 ? 7'(entry.bei_biae) : 7'd0;
    increment[CNT_BEI_ERRORED_FRAMES] = 7'(entry.bei_biae != '0 && entry.bei_biae <= 4'd8);
    increment[CNT_BIAE_FRAMES] = 7'(entry.bei_biae == 4'b1011);
    increment[CNT_BDI_FRAMES] = 7'(entry.bdi);
    increment[CNT_IAE_FRAMES] = 7'(entry.iae);
    increment[CNT_FAS_ERROR_FRAMES] = 7'(entry.fas_error);
    increment[CNT_OOF_RECORDS] = 7'(entry.out_of_frame);
    increment[CNT_OOM_FRAMES] = 7'(entry.out_of_multiframe);
    increment[CNT_TTI_ACCEPTS] = 7'(entry.tti_accepted);
    increment[CNT_TTI_UNSTABLE] = 7'(entry.tti_unstable);
    increment[CNT_DEFECT_FRAMES] = 7'(entry.fas_error || entry.out_of_frame || entry.out_of_multiframe || entry.bdi || entry.iae);
    for (int k = 0; k < 16; k++) begin
      nonzero[k] = increment[k] != '0;
    end
  end

  // head record: loaded when the previous one has issued all its reads
  assign fifo_pop = head_mask == '0 && fifo_count != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_mask <= '0;
      head_record <= 1'b0;
    end else if (fifo_pop) begin
      head_mask <= nonzero;
      head_record <= !head_record;
    end else if (issue_update) begin
      head_mask <= head_mask & ~pick_onehot;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      head_client <= entry.client;
      head_increment <= increment;
    end
  end

  always_comb begin
    pick = '0;
    pick_onehot = '0;
    for (int k = 15; k >= 0; k--) begin
      if (head_mask[k]) begin
        pick = 4'(k);
        pick_onehot = 16'd1 << k;
      end
    end
  end

  assign pick_addr = {head_client, pick};

  // the first read of a record waits while a read of the record before it is in the macro,
  // because a counter read ahead of its last update's write would lose that update. The
  // load cycle keeps such a read out of tag_port.
  assign hazard = tag_macro.kind == READ_UPDATE && record_macro != head_record;

  always_ff @(posedge clk) begin
    record_port <= head_record;
    record_macro <= record_port;
  end

  // live port, one access per cycle: sweep, update write, AHB read, copy read, update read
  assign live_write = tag_data.kind == READ_UPDATE;
  assign issue_ahb_live = !sweeping && !live_write && ahb_pending && !ahb_snapshot;
  assign issue_copy = !sweeping && !live_write && !issue_ahb_live && copy_active && copy_addr < 8'(COPY_WORDS);
  assign issue_update = !sweeping && !live_write && !issue_ahb_live && !issue_copy && head_mask != '0 && !hazard;
  assign issue_ahb_snap = !sweeping && ahb_pending && ahb_snapshot && !copy_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      live_ce <= 1'b0;
      live_we <= 1'b0;
      tag_port <= '0;
    end else begin
      live_ce <= sweeping || live_write || issue_ahb_live || issue_copy || issue_update;
      live_we <= sweeping || live_write;
      tag_port.kind <= READ_NONE;
      tag_port.addr <= pick_addr;
      tag_port.increment <= head_increment[pick];
      if (issue_ahb_live) begin
        tag_port.kind <= READ_AHB;
        tag_port.addr <= ahb_addr;
      end else if (issue_copy) begin
        tag_port.kind <= READ_COPY;
        tag_port.addr <= copy_addr;
      end else if (issue_update) begin
        tag_port.kind <= READ_UPDATE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweeping) begin
      live_addr <= sweep_count[7:0];
      live_wdata <= '0;
    end else if (live_write) begin
      live_addr <= tag_data.addr;
      live_wdata <= live_q + 32'(tag_data.increment);
    end else if (issue_ahb_live) begin
      live_addr <= ahb_addr;
    end else if (issue_copy) begin
      live_addr <= copy_addr;
    end else begin
      live_addr <= pick_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_macro <= '0;
      tag_data <= '0;
    end else begin
      tag_macro <= tag_port;
      tag_data <= tag_macro;
    end
  end

  always_ff @(posedge clk) begin
    live_q <= live_rdata;
    snap_q <= snap_rdata;
  end

  ocm_small_ram u_live (
    .clk(clk),
    .ce(live_ce),
    .we(live_we),
    .addr(live_addr),
    .wdata(live_wdata),
    .rdata(live_rdata)
  );

  // snapshot copy
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_pending <= 1'b0;
    end else if (pm_level != pm_seen) begin
      copy_pending <= 1'b1;
    end else if (!copy_active && !sweeping) begin
      copy_pending <= 1'b0;
    end
  end

  assign copy_last_write = snap_we && snap_addr == 8'(COPY_WORDS - 1) && !sweeping;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_active <= 1'b0;
      copy_addr <= '0;
      snapshot_generation <= '0;
    end else begin
      if (!copy_active && copy_pending && !sweeping) begin
        copy_active <= 1'b1;
        copy_addr <= '0;
        snapshot_generation <= snapshot_generation + 1'b1;
      end else if (copy_last_write) begin
        copy_active <= 1'b0;
        snapshot_generation <= snapshot_generation + 1'b1;
      end
      if (issue_copy) begin
        copy_addr <= copy_addr + 1'b1;
      end
    end
  end

  // snapshot port: sweep, copy write, AHB read
  always_ff @(posedge clk) begin
    if (rst) begin
      snap_ce <= 1'b0;
      snap_we <= 1'b0;
      snap_read_port <= 1'b0;
      snap_read_macro <= 1'b0;
      snap_read_data <= 1'b0;
    end else begin
      snap_ce <= sweeping || tag_data.kind == READ_COPY || issue_ahb_snap;
      snap_we <= sweeping || tag_data.kind == READ_COPY;
      snap_read_port <= issue_ahb_snap;
      snap_read_macro <= snap_read_port;
      snap_read_data <= snap_read_macro;
    end
  end

  always_ff @(posedge clk) begin
    if (sweeping) begin
      snap_addr <= sweep_count[7:0];
      snap_wdata <= '0;
    end else if (tag_data.kind == READ_COPY) begin
      snap_addr <= tag_data.addr;
      snap_wdata <= live_q;
    end else begin
      snap_addr <= ahb_addr;
    end
  end

  ocm_small_ram u_snapshot (
    .clk(clk),
    .ce(snap_ce),
    .we(snap_we),
    .addr(snap_addr),
    .wdata(snap_wdata),
    .rdata(snap_rdata)
  );

  // AHB read port
  always_ff @(posedge clk) begin
    if (rst) begin
      ahb_pending <= 1'b0;
    end else if (cnt_rd_req) begin
      ahb_pending <= 1'b1;
    end else if (issue_ahb_live || issue_ahb_snap) begin
      ahb_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cnt_rd_req) begin
      ahb_snapshot <= cnt_rd_snapshot;
      ahb_addr <= cnt_rd_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_rd_ack <= 1'b0;
    end else begin
      cnt_rd_ack <= tag_data.kind == READ_AHB || snap_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_read_data) begin
      cnt_rd_data <= snap_q;
    end else if (tag_data.kind == READ_AHB) begin
      cnt_rd_data <= live_q;
    end
  end

  // clearing sweep after reset
  assign sweeping = !sweep_count[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_count <= '0;
      sweep_done <= 1'b0;
    end else begin
      if (sweeping) begin
        sweep_count <= sweep_count + 1'b1;
      end
      sweep_done <= sweep_count[8];
    end
  end

endmodule
