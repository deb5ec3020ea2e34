// AHB-Lite slave, hclk side of the bridge

module oru_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // bridge
  input  logic        core_up,
  output logic        host_down,
  output logic        req_toggle,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        resp_toggle,
  input  logic [31:0] resp_rdata,
  input  logic        resp_error
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  logic core_up_sync;
  logic resp_toggle_sync;
  logic transfer;
  logic legal;
  logic response;
  logic accept;

  // core side status and response toggle
  // core_up_sync also tells the core that this half is up. It falls at once
  // with the hclk reset, and when the core half is seen down.
  oru_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_core_up_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .d(core_up),
    .q(core_up_sync)
  );

  oru_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_resp_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .d(resp_toggle),
    .q(resp_toggle_sync)
  );

  assign host_down = ~core_up_sync;

  // address phase checks
  assign transfer = hsel & hready & (htrans == HTRANS_NONSEQ || htrans == HTRANS_SEQ);
  assign legal = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign response = (resp_toggle_sync == req_toggle);

  // A response still on its way after a reset keeps the bridge busy.
  assign accept = transfer & legal & core_up_sync & response;

  // transfer sequence and response flops
  // hresetn reaches these flops without a synchroniser because a master may
  // start a transfer in the first cycle after AHB releases it on an hclk edge.
  // Its release is timed against hclk like the other AHB inputs.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= DATA;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
          end else if (transfer) begin
            state <= ERROR;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
          end
        end
        DATA: begin
          state <= WAIT;
        end
        WAIT: begin
          // The core half clears its response toggle only after it has seen
          // this half down, so core_up_sync falls first.
          if (!core_up_sync) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (response) begin
            if (resp_error) begin
              state <= ERROR;
              hresp <= 1'b1;
            end else begin
              state <= IDLE;
              hreadyout <= 1'b1;
            end
          end
        end
        ERROR: begin
          state <= IDLE;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // Keep hrdata out of the hclk reset. It holds the write data while the
  // request crosses, and clearing it could tear a word that the core is taking.
  always_ff @(posedge hclk) begin
    if (state == DATA) begin
      hrdata <= hwdata;
    end else if (state == WAIT && core_up_sync && response) begin
      hrdata <= resp_rdata;
    end
  end

  // Launch the request once the write data is valid. The toggle restarts at 0
  // an edge after core_up_sync falls, so the core sees this half down first.
  always_ff @(posedge hclk) begin
    if (!core_up_sync) begin
      req_toggle <= 1'b0;
    end else if (state == DATA) begin
      req_toggle <= ~req_toggle;
    end
  end

  // hold the request fields until the next transfer
  always_ff @(posedge hclk) begin
    if (state == IDLE && accept) begin
      req_addr <= haddr;
      req_write <= hwrite;
    end
  end

  // hrdata holds the write data while the request crosses, since a master
  // reads it only at the end of a read.
  assign req_wdata = hrdata;

endmodule
