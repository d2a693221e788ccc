// AHB-Lite target on hclk with its request and acknowledge crossing to core_clk.
module bcp_ahb #(
  parameter int LANES = 4
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hresetn_sync,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hsel,
  input  logic [12:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  output logic        host_req,
  output logic        host_write,
  output logic [12:0] host_addr,
  output logic [31:0] host_wdata,
  output logic        host_fresh,
  input  logic        host_ack,
  input  logic [31:0] host_rdata,
  input  logic        host_error,
  input  logic        core_irq
);

  localparam logic [31:0] ID_VALUE    = 32'h4243_5001;
  localparam logic [31:0] LANES_VALUE = 32'(LANES);

  // RESET STATE FLAGS
  // Each pin sets its flag at once, and the flag clears on the sixth edge after the pin
  // releases, four edges after the domain's own reset synchronizer.
  logic [5:0] host_reset_chain;
  logic [5:0] core_reset_chain;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      host_reset_chain <= '1;
    end else begin
      host_reset_chain <= {host_reset_chain[4:0], 1'b0};
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_chain <= '1;
    end else begin
      core_reset_chain <= {core_reset_chain[4:0], 1'b0};
    end
  end

  // SYNCHRONIZERS
  logic cross_req;
  logic cross_ack;
  logic req_core;
  logic ack_hclk;
  logic host_down;
  logic core_down;
  logic irq_hclk;

  bcp_sync u_req_sync (
    .clk      (core_clk),
    .async_in (cross_req),
    .sync_out (req_core)
  );

  bcp_sync u_host_reset_sync (
    .clk      (core_clk),
    .async_in (host_reset_chain[5]),
    .sync_out (host_down)
  );

  bcp_sync u_ack_sync (
    .clk      (hclk),
    .async_in (cross_ack),
    .sync_out (ack_hclk)
  );

  bcp_sync u_core_reset_sync (
    .clk      (hclk),
    .async_in (core_reset_chain[5]),
    .sync_out (core_down)
  );

  bcp_sync u_irq_sync (
    .clk      (hclk),
    .async_in (core_irq),
    .sync_out (irq_hclk)
  );

  // ADDRESS PHASE DECODE
  logic transfer;
  logic bad_access;
  logic local_access;

  assign transfer     = hsel & htrans[1] & hready;
  assign bad_access   = (hsize != 3'd2) | (haddr[1:0] != 2'd0) | (haddr[12:11] == 2'b11);
  assign local_access = haddr[12:3] == 10'd0;

  // HCLK STATE
  logic        access_open;
  logic        access_write;
  logic [12:0] access_addr;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        irq_q;
  logic [12:0] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        hold_fresh;
  logic        fresh_q;
  logic [31:0] reply_rdata;
  logic        reply_error;

  logic main_ready;
  logic main_resp;
  logic open_next;
  logic req_next;
  logic launch;
  logic capture;
  logic load_local;
  logic load_reply;

  always_comb begin
    main_ready = 1'b1;
    main_resp  = 1'b0;
    open_next  = access_open;
    req_next   = cross_req;
    launch     = 1'b0;
    capture    = 1'b0;
    load_local = 1'b0;
    load_reply = 1'b0;
    if (!hreadyout_q && hresp_q) begin
      main_resp = 1'b1;
    end else if (access_open) begin
      // A request once raised is answered by the core side alone, which refuses it while the core is in reset, so
      // the ERROR for the core reset is given here only to an access that has not raised its request.
      main_ready = 1'b0;
      if (cross_req && ack_hclk) begin
        main_ready = ~reply_error;
        main_resp  = reply_error;
        open_next  = 1'b0;
        req_next   = 1'b0;
        load_reply = ~access_write;
      end else if (!cross_req && core_down) begin
        main_resp = 1'b1;
        open_next = 1'b0;
      end else if (!cross_req && !ack_hclk) begin
        req_next = 1'b1;
        launch   = 1'b1;
      end
    end else if (transfer) begin
      if (bad_access) begin
        main_ready = 1'b0;
        main_resp  = 1'b1;
      end else if (local_access) begin
        load_local = ~hwrite;
      end else begin
        main_ready = 1'b0;
        open_next  = 1'b1;
        capture    = 1'b1;
      end
    end
  end

  // RESET RESPONDER
  // While hresetn_sync is low the output flops follow a responder with no state of its own,
  // which turns every transfer and any access still open into the two-cycle ERROR response.
  // The responder is selected by hresetn_sync and not by the pin. hresetn_sync falls with the
  // pin and rises two edges after it, so it covers the whole reset, whereas the pin is
  // asynchronous to hclk and reaches only the reset synchronizer and the reset flag.
  logic fault_ready;
  logic fault_resp;

  assign fault_ready = ~(transfer | access_open);
  assign fault_resp  = transfer | access_open | (~hreadyout_q & hresp_q);

  always_ff @(posedge hclk) begin
    if (hresetn_sync) begin
      hreadyout_q <= main_ready;
      hresp_q     <= main_resp;
    end else begin
      hreadyout_q <= fault_ready;
      hresp_q     <= fault_resp;
    end
  end

  // fresh_q marks the first request after a host reset, so that the core side drops what the host staged before it.
  always_ff @(posedge hclk) begin
    if (!hresetn_sync) begin
      access_open <= 1'b0;
      cross_req   <= 1'b0;
      irq_q       <= 1'b0;
      fresh_q     <= 1'b1;
    end else begin
      access_open <= open_next;
      cross_req   <= req_next;
      irq_q       <= irq_hclk;
      if (launch) begin
        fresh_q <= 1'b0;
      end
    end
  end

  // HCLK DATA
  always_ff @(posedge hclk) begin
    if (capture) begin
      access_addr  <= haddr;
      access_write <= hwrite;
    end
    if (launch) begin
      hold_addr  <= access_addr;
      hold_write <= access_write;
      hold_wdata <= hwdata;
      hold_fresh <= fresh_q;
    end
  end

  always_ff @(posedge hclk) begin
    if (load_local) begin
      hrdata_q <= haddr[2] ? LANES_VALUE : ID_VALUE;
    end else if (load_reply) begin
      hrdata_q <= reply_rdata;
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp     = hresp_q;
  assign hrdata    = hrdata_q;
  assign irq       = irq_q;

  // CORE SIDE
  // The core's reset-state flag (core_reset_chain[5]) is set by the pin at once and clears four edges after the
  // reset synchronizer releases. While it is set the core side takes no request and answers each new one with an
  // error, so that a request is acted on only where the core answers it itself, and the hclk side's ERROR and the
  // core's action never meet. A request is taken only after req has been seen low since the last one, so that a
  // request left high across a core reset is not run twice. The answer to a request that was dropped meanwhile by
  // a host reset is not sent.
  logic core_in_reset;
  logic req_low_seen;
  logic core_busy;
  logic take;
  logic answer;
  logic refuse;

  assign core_in_reset = core_reset_chain[5];
  assign take   = ~core_in_reset & req_core & req_low_seen & ~core_busy & ~host_down;
  assign answer = ~core_in_reset & host_ack & req_core & ~req_low_seen & ~host_down;
  assign refuse = core_in_reset & req_core & ~cross_ack;

  always_ff @(posedge core_clk) begin
    if (core_in_reset) begin
      req_low_seen <= ~req_core;
      core_busy    <= 1'b0;
      host_req     <= 1'b0;
    end else begin
      if (!req_core) begin
        req_low_seen <= 1'b1;
      end else if (take) begin
        req_low_seen <= 1'b0;
      end
      if (take) begin
        core_busy <= 1'b1;
      end else if (host_ack) begin
        core_busy <= 1'b0;
      end
      host_req <= take;
    end
    if (answer || refuse) begin
      cross_ack <= 1'b1;
    end else if (!req_core) begin
      cross_ack <= 1'b0;
    end
  end

  // CORE DATA
  always_ff @(posedge core_clk) begin
    if (take) begin
      host_addr  <= hold_addr;
      host_write <= hold_write;
      host_wdata <= hold_wdata;
      host_fresh <= hold_fresh;
    end
    if (answer) begin
      reply_rdata <= host_rdata;
      reply_error <= host_error;
    end else if (refuse) begin
      reply_error <= 1'b1;
    end
  end

endmodule
