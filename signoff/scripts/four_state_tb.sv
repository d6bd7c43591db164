`timescale 1ns/1ps

module four_state_tb;

  localparam int RESET_CYCLES = 40;
  localparam int SWEEP_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 3400;
  localparam int FRAME_BYTES = 16320;

  logic core_clk = 0;
  logic dmx_clk = 0;
  logic xc_clk = 0;
  logic fab_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic dmx_rst_n = 0;
  logic xc_rst_n = 0;
  logic fab_rst_n = 0;
  logic [1:0] dmx_valid = '0;
  logic [7:0] dmx_client = '0;
  logic [255:0] dmx_data = '0;
  logic [527:0] xc_in = '0;
  logic ahb_hsel = 0;
  logic [12:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic pm_tick = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [527:0] xc_out;
  wire evt_valid;
  wire [31:0] evt_record;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [15:0] scan_out;

  always #0.5 core_clk = ~core_clk;
  always #1.0 dmx_clk = ~dmx_clk;
  always #0.454545 xc_clk = ~xc_clk;
  always #2.0 fab_clk = ~fab_clk;

  pitangor_ocm dut (
    .core_clk(core_clk),
    .dmx_clk(dmx_clk),
    .xc_clk(xc_clk),
    .fab_clk(fab_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .dmx_rst_n(dmx_rst_n),
    .xc_rst_n(xc_rst_n),
    .fab_rst_n(fab_rst_n),
    .dmx_valid(dmx_valid),
    .dmx_client(dmx_client),
    .dmx_data(dmx_data),
    .xc_in(xc_in),
    .xc_out(xc_out),
    .evt_valid(evt_valid),
    .evt_record(evt_record),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .pm_tick(pm_tick),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // unknown samples of each control output
  bit checking = 0;
  int samples = 0;
  int records = 0;
  int unknown_evt_valid = 0;
  int unknown_evt_record = 0;
  int unknown_hreadyout = 0;
  int unknown_hresp = 0;
  int unknown_xc_out = 0;
  int unknown_scan_out = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(evt_valid)) unknown_evt_valid++;
      if (evt_valid === 1'b1) begin
        records++;
        if ($isunknown(evt_record)) unknown_evt_record++;
      end
      if ($isunknown(ahb_hreadyout)) unknown_hreadyout++;
      if ($isunknown(ahb_hresp)) unknown_hresp++;
      if ($isunknown(xc_out)) unknown_xc_out++;
      if ($isunknown(scan_out)) unknown_scan_out++;
    end
  end

  task automatic ahb_transfer(input logic write, input logic [12:0] address, input logic [31:0] data);
    @(posedge fab_clk);
    ahb_hsel <= 1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_haddr <= address;
    @(posedge fab_clk);
    while (ahb_hreadyout !== 1'b1) @(posedge fab_clk);
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    @(posedge fab_clk);
    while (ahb_hreadyout !== 1'b1) @(posedge fab_clk);
  endtask

  // client 0 frames
  // The stream starts 13 bytes before a frame, so every FAS lies across a word boundary. Only the MFAS byte is
  // scrambled, with the key of the first byte after the FAS (all ones), so that the client also comes into multiframe.
  int frame_position = FRAME_BYTES - 13;
  logic [7:0] mfas = 0;

  function automatic logic [127:0] frame_word();
    logic [7:0] value;
    logic [127:0] word;
    for (int i = 0; i < 16; i++) begin
      if (frame_position < 3) begin
        value = 8'hF6;
      end else if (frame_position < 6) begin
        value = 8'h28;
      end else if (frame_position == 6) begin
        value = ~mfas;
      end else begin
        value = 8'($urandom);
      end
      word[127 - 8 * i -: 8] = value;
      frame_position++;
      if (frame_position == FRAME_BYTES) begin
        frame_position = 0;
        mfas++;
      end
    end
    return word;
  endfunction

  // random words of every client on both lanes, then client 0 frames with a word of another client now and then
  typedef enum {
    RANDOM_WORDS,
    FRAMES,
    NO_WORDS
  } stimulus_e;

  stimulus_e stimulus = RANDOM_WORDS;
  int pair_count = 0;

  always @(posedge dmx_clk) begin
    if (checking && stimulus == RANDOM_WORDS) begin
      dmx_valid <= 2'($urandom);
      dmx_client <= {4'($urandom % 10), 4'($urandom % 10)};
      for (int word = 0; word < 8; word++) begin
        dmx_data[word * 32 +: 32] <= $urandom;
      end
    end else if (stimulus == FRAMES) begin
      pair_count++;
      dmx_valid <= 2'b11;
      dmx_data[127:0] <= frame_word();
      if (pair_count % 8 == 0) begin
        dmx_client <= {4'(1 + $urandom % 9), 4'd0};
        dmx_data[255:128] <= {$urandom, $urandom, $urandom, $urandom};
      end else begin
        dmx_client <= 8'h00;
        dmx_data[255:128] <= frame_word();
      end
    end else if (stimulus == NO_WORDS) begin
      dmx_valid <= 2'b00;
    end
  end

  always @(posedge xc_clk) begin
    for (int word = 0; word < 17; word++) begin
      xc_in[word * 32 +: 32] <= $urandom;
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n = 1;
    dmx_rst_n = 1;
    xc_rst_n = 1;
    fab_rst_n = 1;

    // outputs settle within a few cycles of the slowest synchronizer
    repeat (16) @(posedge core_clk);
    checking = 1;

    repeat (SWEEP_CYCLES) @(posedge core_clk);
    ahb_transfer(1, 13'h008, 32'h3FF);
    ahb_transfer(0, 13'h000, 32'h0);
    stimulus = FRAMES;
    repeat (TRAFFIC_CYCLES) @(posedge core_clk);
    stimulus = NO_WORDS;
    ahb_transfer(0, 13'h00C, 32'h0);
    ahb_transfer(0, 13'h404, 32'h0);
    pm_tick = 1;
    repeat (400) @(posedge core_clk);

    $display("unknown samples: evt_valid %0d, evt_record %0d, ahb_hreadyout %0d, ahb_hresp %0d, xc_out %0d, scan_out %0d",
             unknown_evt_valid, unknown_evt_record, unknown_hreadyout, unknown_hresp, unknown_xc_out, unknown_scan_out);
    $display("FOUR_STATE samples %0d records %0d unknown %0d", samples, records,
             unknown_evt_valid + unknown_evt_record + unknown_hreadyout + unknown_hresp + unknown_xc_out +
             unknown_scan_out);
    $finish;
  end

endmodule
