module ocm_ahb_core (
  input  logic        clk,
  input  logic        rst,
  input  logic        ready,

  input  logic        req,
  input  logic [12:0] req_addr,
  input  logic        req_write,
  input  logic [2:0]  req_size,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic        ack_error,
  output logic [31:0] ack_rdata,

  output logic        access_valid,
  output logic [12:0] access_addr,
  output logic        access_write,
  output logic [2:0]  access_size,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  logic req_seen;
  logic seen_low;
  logic busy;
  logic abandoned;
  logic refuse;
  logic accept;
  logic answered;

  ocm_sync u_req_sync (
    .clk(clk),
    .d(req),
    .q(req_seen)
  );

  // a request is taken only after it has been seen low with READY set, so one raised
  // before the end of a reset or sweep is refused
  always_ff @(posedge clk) begin
    if (rst || !ready) begin
      seen_low <= 1'b0;
    end else if (!req_seen) begin
      seen_low <= 1'b1;
    end
  end

  assign refuse = rst || !ready || !seen_low;
  assign accept = req_seen && !ack && !busy && !refuse;
  assign answered = busy && access_done && !abandoned && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= accept;
      if (accept) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end
    end
  end

  // A fabric reset lowers the request of an access that is still running. That access
  // completes without an answer, so that the next request is accepted on its own.
  always_ff @(posedge clk) begin
    if (rst || !busy) begin
      abandoned <= 1'b0;
    end else if (!req_seen) begin
      abandoned <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      access_addr <= req_addr;
      access_write <= req_write;
      access_size <= req_size;
      access_wdata <= req_wdata;
    end
  end

  // the answer has no reset so that it keeps working through a core reset. It holds until
  // the request falls, and a request still unanswered in reset gets ERROR.
  always_ff @(posedge clk) begin
    ack <= req_seen && (ack || refuse || answered);
    if (!ack) begin
      ack_error <= refuse || access_error;
      ack_rdata <= answered && !refuse ? access_rdata : '0;
    end
  end

endmodule
