module ocm_tti
  import ocm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic [CLIENTS-1:0]       client_restart,

  input  logic                     s7_valid,
  input  logic [3:0]               s7_client,
  /* verilator lint_off UNUSEDSIGNAL */
  input  word_info_t               s7_info,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]               s7_sm_tti,

  output logic                     tti_result_valid,
  output logic [3:0]               tti_result_client,
  output logic                     tti_result_accepted,
  output logic                     tti_result_unstable,

  input  logic                     tti_rd_req,
  input  logic                     tti_rd_accepted,
  input  logic [7:0]               tti_rd_addr,
  output logic                     tti_rd_ack,
  output logic [31:0]              tti_rd_data,

  output logic [CLIENTS-1:0][15:0] tti_generation,
  output logic                     sweep_done
);

  typedef enum logic [1:0] {
    OP_NONE = 2'd0,
    OP_BYTE = 2'd1,
    OP_AHB = 2'd2,
    OP_COPY = 2'd3
  } op_e;

  // a read in flight on the received memory
  typedef struct packed {
    op_e        op;
    logic [3:0] client;
    logic [5:0] index;
    logic [7:0] data;
    logic       last;
    logic       check;
  } read_tag_t;

  localparam logic [5:0] LAST_INDEX = 6'd63;
  localparam logic [4:0] COPY_WORDS = 5'd16;

  logic [15:0] restart_wide;

  assign restart_wide = 16'(client_restart);

  // sweep after reset
  logic       sweeping;
  logic [7:0] sweep_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b1;
      sweep_address <= '0;
      sweep_done <= 1'b0;
    end else begin
      if (sweeping) begin
        sweep_address <= sweep_address + 8'd1;
      end
      if (sweep_address == 8'hFF) begin
        sweeping <= 1'b0;
      end
      sweep_done <= !sweeping;
    end
  end

  // frame starts seen at s7
  logic       s7_take;
  logic       s7_frame_ok;
  logic       s7_frame_lost;
  logic [5:0] s7_index;

  assign s7_take = s7_valid && sweep_done && !restart_wide[s7_client];
  assign s7_frame_ok = s7_info.tti_valid && s7_info.multiframe_start_ok;
  assign s7_frame_lost = (s7_info.tti_valid && !s7_info.multiframe_start_ok) || s7_info.oof_declared;
  assign s7_index = s7_info.mfas[5:0];

  // per-client check state
  logic [CLIENTS-1:0]      armed;
  logic [CLIENTS-1:0][1:0] match_count;
  logic [CLIENTS-1:0]      differs;
  logic [CLIENTS-1:0]      run_ok;
  logic [CLIENTS-1:0][5:0] run_next;
  logic [CLIENTS-1:0]      pending_valid;
  logic [CLIENTS-1:0][7:0] pending_data;
  logic [CLIENTS-1:0][5:0] pending_index;
  logic [CLIENTS-1:0]      pending_last;
  logic [CLIENTS-1:0]      pending_check;
  logic [CLIENTS-1:0]      copy_pending;

  // received memory port
  logic        received_ce;
  logic        received_we;
  logic [7:0]  received_addr;
  logic [31:0] received_wdata;
  logic [31:0] received_rdata;
  logic [31:0] received_rdata_q;
  read_tag_t   tag_issue;
  read_tag_t   tag_read;
  read_tag_t   tag_data;

  // accepted memory port
  logic        accepted_ce;
  logic        accepted_we;
  logic [7:0]  accepted_addr;
  logic [31:0] accepted_wdata;
  logic [31:0] accepted_rdata;
  logic [31:0] accepted_rdata_q;
  logic [2:0]  accepted_ahb_reads;

  // ahb request waiting for a port
  logic       ahb_pending;
  logic       ahb_accepted;
  logic [7:0] ahb_addr;

  // acceptance copy
  logic       copy_active;
  logic [3:0] copy_client;
  logic [4:0] copy_word;
  logic [3:0] copy_next_client;

  always_comb begin
    copy_next_client = '0;
    for (int c = CLIENTS - 1; c >= 0; c--) begin
      if (copy_pending[c]) begin
        copy_next_client = 4'(c);
      end
    end
  end

  // write back of a tti byte
  logic       write_back;
  logic [7:0] stored_byte;
  logic       byte_differs;
  logic       wb_armed;
  logic       wb_differs;
  logic [1:0] wb_match_count;
  logic [31:0] merged_word;

  assign write_back = tag_data.op == OP_BYTE;

  always_comb begin
    // byte lanes by case, because a part-select with a run-time base on the left
    // was read by Yosys as a write of zero
    merged_word = received_rdata_q;
    case (tag_data.index[1:0])
      2'd0: begin
        stored_byte = received_rdata_q[31:24];
        merged_word[31:24] = tag_data.data;
      end
      2'd1: begin
        stored_byte = received_rdata_q[23:16];
        merged_word[23:16] = tag_data.data;
      end
      2'd2: begin
        stored_byte = received_rdata_q[15:8];
        merged_word[15:8] = tag_data.data;
      end
      default: begin
        stored_byte = received_rdata_q[7:0];
        merged_word[7:0] = tag_data.data;
      end
    endcase
    wb_armed = 1'b0;
    wb_differs = 1'b0;
    wb_match_count = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (tag_data.client == 4'(c)) begin
        wb_armed = armed[c];
        wb_differs = differs[c];
        wb_match_count = match_count[c];
      end
    end
    byte_differs = stored_byte != tag_data.data;
    if (tag_data.index != 6'd0) begin
      byte_differs = byte_differs || wb_differs;
    end
  end

  logic multiframe_end;
  logic accept;

  assign multiframe_end = write_back && tag_data.check && tag_data.last && !restart_wide[tag_data.client];
  assign accept = multiframe_end && wb_armed && !byte_differs && wb_match_count == 2'd1;

  // received port arbitration: sweep, write back, tti byte, ahb, copy
  logic [CLIENTS-1:0] byte_grant;
  logic               ahb_grant_received;
  logic               copy_grant;

  always_comb begin
    byte_grant = '0;
    ahb_grant_received = 1'b0;
    copy_grant = 1'b0;
    if (!sweeping && !write_back) begin
      for (int c = CLIENTS - 1; c >= 0; c--) begin
        if (pending_valid[c]) begin
          byte_grant = '0;
          byte_grant[c] = 1'b1;
        end
      end
      if (byte_grant == '0) begin
        if (ahb_pending && !ahb_accepted) begin
          ahb_grant_received = 1'b1;
        end else if (copy_active && copy_word < COPY_WORDS) begin
          copy_grant = 1'b1;
        end
      end
    end
  end

  read_tag_t tag_next;
  logic [7:0] byte_read_addr;

  always_comb begin
    tag_next = '0;
    byte_read_addr = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (byte_grant[c]) begin
        tag_next.op = OP_BYTE;
        tag_next.client = 4'(c);
        tag_next.index = pending_index[c];
        tag_next.data = pending_data[c];
        tag_next.last = pending_last[c];
        tag_next.check = pending_check[c];
        byte_read_addr = {4'(c), tag_next.index[5:2]};
      end
    end
    if (ahb_grant_received) begin
      tag_next.op = OP_AHB;
    end
    if (copy_grant) begin
      tag_next.op = OP_COPY;
      tag_next.client = copy_client;
      tag_next.index = {2'b00, copy_word[3:0]};
      tag_next.last = copy_word == COPY_WORDS - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      received_ce <= 1'b0;
      received_we <= 1'b0;
    end else begin
      received_ce <= sweeping || write_back || byte_grant != '0 || ahb_grant_received || copy_grant;
      received_we <= sweeping || write_back;
    end
  end

  always_ff @(posedge clk) begin
    if (sweeping) begin
      received_addr <= sweep_address;
      received_wdata <= '0;
    end else if (write_back) begin
      received_addr <= {tag_data.client, tag_data.index[5:2]};
      received_wdata <= merged_word;
    end else if (ahb_grant_received) begin
      received_addr <= ahb_addr;
    end else if (copy_grant) begin
      received_addr <= {copy_client, copy_word[3:0]};
    end else begin
      received_addr <= byte_read_addr;
    end
  end

  // a byte taken before a restart of its client is still stored, but no
  // longer counts toward the check
  read_tag_t tag_issue_next;
  read_tag_t tag_read_next;
  read_tag_t tag_data_next;

  always_comb begin
    tag_issue_next = tag_next;
    tag_read_next = tag_issue;
    tag_data_next = tag_read;
    if (restart_wide[tag_next.client]) begin
      tag_issue_next.check = 1'b0;
    end
    if (restart_wide[tag_issue.client]) begin
      tag_read_next.check = 1'b0;
    end
    if (restart_wide[tag_read.client]) begin
      tag_data_next.check = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_issue <= '0;
      tag_read <= '0;
      tag_data <= '0;
    end else begin
      tag_issue <= tag_issue_next;
      tag_read <= tag_read_next;
      tag_data <= tag_data_next;
    end
  end

  ocm_small_ram u_received (
    .clk(clk),
    .ce(received_ce),
    .we(received_we),
    .addr(received_addr),
    .wdata(received_wdata),
    .rdata(received_rdata)
  );

  always_ff @(posedge clk) begin
    received_rdata_q <= received_rdata;
  end

  // accepted port arbitration: sweep, copy write, ahb
  logic copy_write;
  logic ahb_grant_accepted;

  assign copy_write = tag_data.op == OP_COPY;
  assign ahb_grant_accepted = !sweeping && !copy_write && ahb_pending && ahb_accepted;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_ce <= 1'b0;
      accepted_we <= 1'b0;
      accepted_ahb_reads <= '0;
    end else begin
      accepted_ce <= sweeping || copy_write || ahb_grant_accepted;
      accepted_we <= sweeping || copy_write;
      accepted_ahb_reads <= {accepted_ahb_reads[1:0], ahb_grant_accepted};
    end
  end

  always_ff @(posedge clk) begin
    if (sweeping) begin
      accepted_addr <= sweep_address;
      accepted_wdata <= '0;
    end else if (copy_write) begin
      accepted_addr <= {tag_data.client, tag_data.index[3:0]};
      accepted_wdata <= received_rdata_q;
    end else begin
      accepted_addr <= ahb_addr;
    end
  end

  ocm_small_ram u_accepted (
    .clk(clk),
    .ce(accepted_ce),
    .we(accepted_we),
    .addr(accepted_addr),
    .wdata(accepted_wdata),
    .rdata(accepted_rdata)
  );

  always_ff @(posedge clk) begin
    accepted_rdata_q <= accepted_rdata;
  end

  // ahb read port
  always_ff @(posedge clk) begin
    if (rst) begin
      ahb_pending <= 1'b0;
    end else if (tti_rd_req) begin
      ahb_pending <= 1'b1;
    end else if (ahb_grant_received || ahb_grant_accepted) begin
      ahb_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tti_rd_req) begin
      ahb_accepted <= tti_rd_accepted;
      ahb_addr <= tti_rd_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tti_rd_ack <= 1'b0;
      tti_rd_data <= '0;
    end else begin
      tti_rd_ack <= tag_data.op == OP_AHB || accepted_ahb_reads[2];
      if (tag_data.op == OP_AHB) begin
        tti_rd_data <= received_rdata_q;
      end else if (accepted_ahb_reads[2]) begin
        tti_rd_data <= accepted_rdata_q;
      end
    end
  end

  // copy engine
  logic copy_start;
  logic copy_end;

  assign copy_start = !copy_active && copy_pending != '0;
  assign copy_end = copy_write && tag_data.last;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_active <= 1'b0;
      copy_client <= '0;
      copy_word <= '0;
    end else if (copy_start) begin
      copy_active <= 1'b1;
      copy_client <= copy_next_client;
      copy_word <= '0;
    end else begin
      if (copy_grant) begin
        copy_word <= copy_word + 5'd1;
      end
      if (copy_end) begin
        copy_active <= 1'b0;
      end
    end
  end

  // results to the event unit
  always_ff @(posedge clk) begin
    if (rst) begin
      tti_result_valid <= 1'b0;
      tti_result_client <= '0;
      tti_result_accepted <= 1'b0;
      tti_result_unstable <= 1'b0;
    end else begin
      tti_result_valid <= multiframe_end && wb_armed;
      tti_result_client <= tag_data.client;
      tti_result_accepted <= accept;
      tti_result_unstable <= multiframe_end && wb_armed && byte_differs;
    end
  end

  // per-client state
  for (genvar c = 0; c < CLIENTS; c++) begin : g_client
    logic s7_hit;
    logic wb_hit;
    logic in_run;

    assign s7_hit = s7_take && s7_client == 4'(c);
    assign wb_hit = write_back && tag_data.check && tag_data.client == 4'(c);
    assign in_run = s7_index == 6'd0 || (run_ok[c] && s7_index == run_next[c]);

    always_ff @(posedge clk) begin
      if (rst) begin
        pending_valid[c] <= 1'b0;
      end else if (s7_hit && s7_frame_ok) begin
        pending_valid[c] <= 1'b1;
      end else if (byte_grant[c]) begin
        pending_valid[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (s7_hit && s7_frame_ok) begin
        pending_check[c] <= 1'b1;
      end else if (client_restart[c]) begin
        pending_check[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || client_restart[c]) begin
        armed[c] <= 1'b0;
        match_count[c] <= '0;
        differs[c] <= 1'b0;
        run_ok[c] <= 1'b0;
        run_next[c] <= '0;
      end else begin
        if (wb_hit) begin
          differs[c] <= byte_differs;
        end

        // the first complete multiframe only fills the memory
        if (wb_hit && tag_data.last) begin
          if (!armed[c]) begin
            armed[c] <= 1'b1;
            match_count[c] <= '0;
          end else if (byte_differs) begin
            match_count[c] <= '0;
          end else if (match_count[c] != 2'd2) begin
            match_count[c] <= match_count[c] + 2'd1;
          end
        end

        if (s7_hit && s7_frame_lost) begin
          armed[c] <= 1'b0;
          run_ok[c] <= 1'b0;
        end

        if (s7_hit && s7_frame_ok) begin
          run_ok[c] <= in_run;
          run_next[c] <= s7_index + 6'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (s7_hit && s7_frame_ok) begin
        pending_data[c] <= s7_sm_tti;
        pending_index[c] <= s7_index;
        pending_last[c] <= in_run && s7_index == LAST_INDEX;
      end
    end

    // a copy already owed is made even across a restart of the client
    always_ff @(posedge clk) begin
      if (rst) begin
        copy_pending[c] <= 1'b0;
      end else begin
        if (copy_start && copy_next_client == 4'(c)) begin
          copy_pending[c] <= 1'b0;
        end
        if (accept && tag_data.client == 4'(c)) begin
          copy_pending[c] <= 1'b1;
        end
      end
    end

    // generation steps at the start and at the end of each copy
    always_ff @(posedge clk) begin
      if (rst) begin
        tti_generation[c] <= '0;
      end else if ((copy_start && copy_next_client == 4'(c)) || (copy_end && tag_data.client == 4'(c))) begin
        tti_generation[c] <= tti_generation[c] + 16'd1;
      end
    end

    a_byte_not_overwritten: assert property (@(posedge clk) disable iff (rst)
      !(s7_hit && s7_frame_ok && pending_valid[c] && !byte_grant[c]));
  end

endmodule
