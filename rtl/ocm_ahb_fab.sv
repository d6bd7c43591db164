module ocm_ahb_fab (
  input  logic        clk,
  input  logic        rst,

  input  logic        ahb_hsel,
  input  logic [12:0] ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        req,
  output logic [12:0] req_addr,
  output logic        req_write,
  output logic [2:0]  req_size,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata
);

  typedef enum logic [2:0] {
    BUS_IDLE = 3'd0,
    BUS_DATA = 3'd1,
    BUS_REQUEST = 3'd2,
    BUS_WAIT = 3'd3,
    BUS_ERROR = 3'd4
  } bus_state_e;

  bus_state_e state;
  logic       ack_seen;
  logic       start;
  logic       waiting;
  logic       main_ready_next;
  logic       main_error_next;
  logic       error_due;
  logic       error_first;

  ocm_sync u_ack_sync (
    .clk(clk),
    .d(ack),
    .q(ack_seen)
  );

  assign start = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign waiting = state == BUS_DATA || state == BUS_REQUEST || state == BUS_WAIT;

  // transfer sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= BUS_IDLE;
      req <= 1'b0;
    end else begin
      case (state)
        BUS_IDLE: begin
          if (start) begin
            state <= BUS_DATA;
          end
        end
        BUS_DATA: begin
          if (!ack_seen) begin
            req <= 1'b1;
            state <= BUS_WAIT;
          end else begin
            state <= BUS_REQUEST;
          end
        end
        BUS_REQUEST: begin
          if (!ack_seen) begin
            req <= 1'b1;
            state <= BUS_WAIT;
          end
        end
        BUS_WAIT: begin
          if (ack_seen) begin
            req <= 1'b0;
            if (ack_error) begin
              state <= BUS_ERROR;
            end else begin
              state <= BUS_IDLE;
            end
          end
        end
        default: begin
          state <= BUS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == BUS_IDLE && start) begin
      req_addr <= ahb_haddr;
      req_write <= ahb_hwrite;
      req_size <= ahb_hsize;
    end
    if (state == BUS_DATA) begin
      req_wdata <= ahb_hwdata;
    end
    if (state == BUS_WAIT && ack_seen && !ack_error) begin
      ahb_hrdata <= ack_rdata;
    end
  end

  always_comb begin
    main_ready_next = 1'b0;
    main_error_next = 1'b0;
    case (state)
      BUS_IDLE: begin
        main_ready_next = !start;
      end
      BUS_WAIT: begin
        main_ready_next = ack_seen && !ack_error;
        main_error_next = ack_seen && ack_error;
      end
      default: begin
      end
    endcase
  end

  // the response flops have no reset because they answer while the domain is in reset.
  // error_first depends on the inputs alone and the outputs on it, so all settle in two edges.
  assign error_due = rst ? start || waiting : main_error_next;

  always_ff @(posedge clk) begin
    error_first <= error_due;
    ahb_hresp <= error_first || error_due;
    if (error_first) begin
      ahb_hreadyout <= 1'b1;
    end else if (error_due) begin
      ahb_hreadyout <= 1'b0;
    end else begin
      ahb_hreadyout <= rst || main_ready_next;
    end
  end

endmodule
