module pitangor_ocm
  import ocm_pkg::*;
#(
  parameter int WORK_SETS = 2
) (
  input  logic         core_clk,
  input  logic         dmx_clk,
  input  logic         xc_clk,
  input  logic         fab_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         dmx_rst_n,
  input  logic         xc_rst_n,
  input  logic         fab_rst_n,

  input  logic [1:0]   dmx_valid,
  input  logic [7:0]   dmx_client,
  input  logic [255:0] dmx_data,

  input  logic [527:0] xc_in,
  output logic [527:0] xc_out,

  output logic         evt_valid,
  output logic [31:0]  evt_record,

  input  logic         ahb_hsel,
  input  logic [12:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         pm_tick,

  input  logic         scan_mode,
  input  logic         scan_en,
  // scan_in reaches the chains only after stitching
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  logic clk_core;
  logic clk_dmx;
  logic clk_xc;
  logic clk_fab;
  logic rst_core;
  logic rst_dmx;
  logic rst_xc;
  logic rst_fab;

  logic                       otu4_mode;
  logic [CLIENTS-1:0]         client_enable;
  logic [CLIENTS-1:0]         client_restart;
  logic                       ready;

  logic                       ingress_valid;
  logic [CLIENT_BITS-1:0]     ingress_client;
  logic [127:0]               ingress_data;

  logic [CLIENTS-1:0][9:0]    q_avail;
  logic                       issue_next_valid;
  logic [CLIENT_BITS-1:0]     issue_next_client;
  logic                       issue_valid;
  logic [CLIENT_BITS-1:0]     issue_client;
  logic [127:0]               word_data;
  logic [CLIENTS-1:0]         flags_clear;
  logic [31:0]                overflow_drops;
  logic [31:0]                invalid_drops;
  logic [CLIENTS-1:0]         overflow_flags;

  logic                       s7_valid;
  logic [3:0]                 s7_client;
  word_info_t                 s7_info;
  logic [15:0]                s7_lane_errored;
  logic [3:0]                 s7_bip_errors;
  logic [7:0]                 s7_sm_tti;
  logic [7:0]                 s7_sm_status;

  logic                       tti_result_valid;
  logic [3:0]                 tti_result_client;
  logic                       tti_result_accepted;
  logic                       tti_result_unstable;
  logic                       tti_rd_req;
  logic                       tti_rd_accepted;
  logic [7:0]                 tti_rd_addr;
  logic                       tti_rd_ack;
  logic [31:0]                tti_rd_data;
  logic [CLIENTS-1:0][15:0]   tti_generation;
  logic                       tti_sweep_done;

  logic                       record_valid;
  event_record_t              record;
  logic [CLIENTS-1:0]         in_frame;

  logic                       cnt_rd_req;
  logic                       cnt_rd_snapshot;
  logic [7:0]                 cnt_rd_addr;
  logic                       cnt_rd_ack;
  logic [31:0]                cnt_rd_data;
  logic [15:0]                snapshot_generation;
  logic                       counter_sweep_done;

  logic                       req;
  logic [12:0]                req_addr;
  logic                       req_write;
  logic [2:0]                 req_size;
  logic [31:0]                req_wdata;
  logic                       ack;
  logic                       ack_error;
  logic [31:0]                ack_rdata;
  logic                       access_valid;
  logic [12:0]                access_addr;
  logic                       access_write;
  logic [2:0]                 access_size;
  logic [31:0]                access_wdata;
  logic                       access_done;
  logic                       access_error;
  logic [31:0]                access_rdata;

  assign scan_out = '0;

  // clock roots
  ocm_clock_mux u_clkmux_core (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .select(scan_mode),
    .clk_out(clk_core)
  );

  ocm_clock_mux u_clkmux_dmx (
    .clk_func(dmx_clk),
    .clk_scan(scan_clk),
    .select(scan_mode),
    .clk_out(clk_dmx)
  );

  ocm_clock_mux u_clkmux_xc (
    .clk_func(xc_clk),
    .clk_scan(scan_clk),
    .select(scan_mode),
    .clk_out(clk_xc)
  );

  ocm_clock_mux u_clkmux_fab (
    .clk_func(fab_clk),
    .clk_scan(scan_clk),
    .select(scan_mode),
    .clk_out(clk_fab)
  );

  // resets
  ocm_reset_sync u_rst_core (
    .clk(clk_core),
    .rst_n_in(core_rst_n),
    .rst_out(rst_core)
  );

  ocm_reset_sync u_rst_dmx (
    .clk(clk_dmx),
    .rst_n_in(dmx_rst_n),
    .rst_out(rst_dmx)
  );

  ocm_reset_sync u_rst_xc (
    .clk(clk_xc),
    .rst_n_in(xc_rst_n),
    .rst_out(rst_xc)
  );

  ocm_reset_sync u_rst_fab (
    .clk(clk_fab),
    .rst_n_in(fab_rst_n),
    .rst_out(rst_fab)
  );

  // ingress and queues
  ocm_ingress u_ingress (
    .dmx_clk(clk_dmx),
    .dmx_rst(rst_dmx),
    .dmx_valid(dmx_valid),
    .dmx_client(dmx_client),
    .dmx_data(dmx_data),
    .clk(clk_core),
    .rst(rst_core),
    .ready(ready),
    .ingress_valid(ingress_valid),
    .ingress_client(ingress_client),
    .ingress_data(ingress_data)
  );

  ocm_queues u_queues (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .otu4_mode(otu4_mode),
    .client_enable(client_enable),
    .client_restart(client_restart),
    .ingress_valid(ingress_valid),
    .ingress_client(ingress_client),
    .ingress_data(ingress_data),
    .issue_next_valid(issue_next_valid),
    .issue_next_client(issue_next_client),
    .issue_valid(issue_valid),
    .issue_client(issue_client),
    .q_avail(q_avail),
    .word_data(word_data),
    .flags_clear(flags_clear),
    .overflow_drops(overflow_drops),
    .invalid_drops(invalid_drops),
    .overflow_flags(overflow_flags)
  );

  // drain pipeline
  ocm_drain #(
    .WORK_SETS(WORK_SETS)
  ) u_drain (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .otu4_mode(otu4_mode),
    .client_restart(client_restart),
    .q_avail(q_avail),
    .issue_next_valid(issue_next_valid),
    .issue_next_client(issue_next_client),
    .issue_valid(issue_valid),
    .issue_client(issue_client),
    .word_data(word_data),
    .s7_valid(s7_valid),
    .s7_client(s7_client),
    .s7_info(s7_info),
    .s7_lane_errored(s7_lane_errored),
    // the events unit takes bip_errors alone
    // verilator lint_off PINCONNECTEMPTY
    .s7_bip_checked(),
    // verilator lint_on PINCONNECTEMPTY
    .s7_bip_errors(s7_bip_errors),
    .s7_sm_tti(s7_sm_tti),
    .s7_sm_status(s7_sm_status)
  );

  ocm_tti u_tti (
    .clk(clk_core),
    .rst(rst_core),
    .client_restart(client_restart),
    .s7_valid(s7_valid),
    .s7_client(s7_client),
    .s7_info(s7_info),
    .s7_sm_tti(s7_sm_tti),
    .tti_result_valid(tti_result_valid),
    .tti_result_client(tti_result_client),
    .tti_result_accepted(tti_result_accepted),
    .tti_result_unstable(tti_result_unstable),
    .tti_rd_req(tti_rd_req),
    .tti_rd_accepted(tti_rd_accepted),
    .tti_rd_addr(tti_rd_addr),
    .tti_rd_ack(tti_rd_ack),
    .tti_rd_data(tti_rd_data),
    .tti_generation(tti_generation),
    .sweep_done(tti_sweep_done)
  );

  ocm_events u_events (
    .clk(clk_core),
    .rst(rst_core),
    .client_restart(client_restart),
    .s7_valid(s7_valid),
    .s7_client(s7_client),
    .s7_info(s7_info),
    .s7_sm_status(s7_sm_status),
    .s7_lane_errored(s7_lane_errored),
    .s7_bip_errors(s7_bip_errors),
    .tti_result_valid(tti_result_valid),
    .tti_result_client(tti_result_client),
    .tti_result_accepted(tti_result_accepted),
    .tti_result_unstable(tti_result_unstable),
    .record_valid(record_valid),
    .record(record),
    .evt_valid(evt_valid),
    .evt_record(evt_record),
    .in_frame(in_frame)
  );

  ocm_counters u_counters (
    .clk(clk_core),
    .rst(rst_core),
    .pm_tick(pm_tick),
    .record_valid(record_valid),
    .record(record),
    .cnt_rd_req(cnt_rd_req),
    .cnt_rd_snapshot(cnt_rd_snapshot),
    .cnt_rd_addr(cnt_rd_addr),
    .cnt_rd_ack(cnt_rd_ack),
    .cnt_rd_data(cnt_rd_data),
    .snapshot_generation(snapshot_generation),
    .sweep_done(counter_sweep_done)
  );

  // AHB-Lite bridge and registers
  ocm_ahb_fab u_ahb_fab (
    .clk(clk_fab),
    .rst(rst_fab),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .req(req),
    .req_addr(req_addr),
    .req_write(req_write),
    .req_size(req_size),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_error(ack_error),
    .ack_rdata(ack_rdata)
  );

  ocm_ahb_core u_ahb_core (
    .clk(clk_core),
    .rst(rst_core),
    .ready(ready),
    .req(req),
    .req_addr(req_addr),
    .req_write(req_write),
    .req_size(req_size),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_error(ack_error),
    .ack_rdata(ack_rdata),
    .access_valid(access_valid),
    .access_addr(access_addr),
    .access_write(access_write),
    .access_size(access_size),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_error(access_error),
    .access_rdata(access_rdata)
  );

  ocm_regs u_regs (
    .clk(clk_core),
    .rst(rst_core),
    .access_valid(access_valid),
    .access_addr(access_addr),
    .access_write(access_write),
    .access_size(access_size),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_error(access_error),
    .access_rdata(access_rdata),
    .otu4_mode(otu4_mode),
    .client_enable(client_enable),
    .client_restart(client_restart),
    .ready(ready),
    .counter_sweep_done(counter_sweep_done),
    .tti_sweep_done(tti_sweep_done),
    .in_frame(in_frame),
    .overflow_drops(overflow_drops),
    .invalid_drops(invalid_drops),
    .overflow_flags(overflow_flags),
    .flags_clear(flags_clear),
    .snapshot_generation(snapshot_generation),
    .tti_generation(tti_generation),
    .cnt_rd_req(cnt_rd_req),
    .cnt_rd_snapshot(cnt_rd_snapshot),
    .cnt_rd_addr(cnt_rd_addr),
    .cnt_rd_ack(cnt_rd_ack),
    .cnt_rd_data(cnt_rd_data),
    .tti_rd_req(tti_rd_req),
    .tti_rd_accepted(tti_rd_accepted),
    .tti_rd_addr(tti_rd_addr),
    .tti_rd_ack(tti_rd_ack),
    .tti_rd_data(tti_rd_data)
  );

  // cross-connect pass-through
  ocm_passthrough u_passthrough (
    .clk(clk_xc),
    .rst(rst_xc),
    .xc_in(xc_in),
    .xc_out(xc_out)
  );

endmodule
