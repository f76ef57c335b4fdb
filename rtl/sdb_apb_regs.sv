// APB slave with the local registers and the APB end of the register crossing
//
// An access is taken in its first access cycle, not its setup cycle, so a
// transfer whose setup fell in the last cycles of an APB reset is still served.
// ID and SCRATCH answer one cycle later. Every other register lives in the
// core: the request toggle flips with the address, write flag and data held,
// and the access completes when the synchronized acknowledge toggle matches. While the core is in reset, as seen through our
// own synchronizer, a core access ends at once with pslverr and the request
// toggle is held clear, so an acknowledge that arrives later is never taken.
//
// The core reset is synchronized on both edges, since it clears running flops
// here. It may reach us up to a cycle after the acknowledge that it clears, so
// the acknowledge waits two more stages, which the core reset also clears.

module sdb_apb_regs (
  input  logic        clk,
  input  logic        rst_apb_n,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req_toggle,
  output logic [3:0]  req_addr,
  output logic        req_write,
  output logic        req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] rsp_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5344_4201;

  logic        apb_rst_n;
  logic        core_up;
  logic        rst;
  logic        pair_rst;
  logic        ack_seen;
  logic        start;
  logic        local_access;
  logic        core_access;
  logic        core_request;
  logic        pending;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [31:0] scratch;

  // resets and acknowledge crossing
  sdb_reset_sync u_apb_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_apb_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // The synchronizer is a scan register in test mode as well, so it needs no bypass.
  sdb_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_core_n),
    .q   (core_up)
  );

  assign rst = !apb_rst_n;
  assign pair_rst = rst | !core_up;

  sdb_toggle_sync u_ack_sync (
    .clk   (clk),
    .clear (pair_rst),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  // address decode
  assign start = apb_psel & apb_penable & !pending & !pready_q;
  assign local_access = (apb_paddr == 12'h000) | (apb_paddr == 12'h004);

  always_comb begin
    case (apb_paddr)
      12'h010, 12'h014, 12'h018, 12'h020, 12'h024, 12'h028, 12'h02C: core_access = 1'b1;
      default: core_access = 1'b0;
    endcase
  end

  assign core_request = start & core_access & core_up;

  // request toggle
  always_ff @(posedge clk) begin
    if (pair_rst) begin
      req_toggle <= 1'b0;
    end else if (core_request) begin
      req_toggle <= !req_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (core_request) begin
      req_addr <= apb_paddr[5:2];
      req_write <= apb_pwrite;
      req_wdata <= apb_pwdata[0];
    end
  end

  // transfer control and response
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;
      scratch <= 32'd0;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;

      if (start && local_access) begin
        pready_q <= 1'b1;
        if (apb_pwrite && apb_paddr[2]) begin
          scratch <= apb_pwdata;
        end
        if (!apb_pwrite) begin
          prdata_q <= apb_paddr[2] ? scratch : ID_VALUE;
        end
      end

      if (start && !local_access && !core_request) begin
        pready_q <= 1'b1;
        pslverr_q <= 1'b1;
      end

      if (core_request) begin
        pending <= 1'b1;
      end

      if (pending && !core_up) begin
        pending <= 1'b0;
        pready_q <= 1'b1;
        pslverr_q <= 1'b1;
      end else if (pending && ack_seen == req_toggle) begin
        pending <= 1'b0;
        pready_q <= 1'b1;
        prdata_q <= req_write ? 32'd0 : rsp_rdata;
      end
    end
  end

  // A reset ends the ready pulse in the cycle it asserts, so no transfer is
  // taken by the master while this side is being cleared.
  assign apb_pready = pready_q & apb_rst_n;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

endmodule
