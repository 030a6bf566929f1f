// AHB-Lite slave on the fabric clock, with the request side of the core handshake and the readout reads.
module ahb_slave (
  input  logic         clk,               // fabric clock
  input  logic         rst_n,             // fabric reset
  input  logic         core_rst_n,        // core reset synchronized to clk, low in either reset
  input  logic         ahb_hsel,
  input  logic [13:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq,
  output logic         hs_req,
  output logic         hs_write,
  output logic [7:0]   hs_addr,           // byte address bits 9:2
  output logic [31:0]  hs_wdata,
  input  logic         hs_ack,
  input  logic         hs_idle,
  input  logic         hs_alive,
  input  logic [31:0]  hs_rdata,
  input  logic         irq_level,
  output logic [3:0]   readout_en,
  output logic [7:0]   readout_addr,
  input  logic [127:0] readout_rdata      // macro d in bits 32d+31:32d
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    ERROR,
    READOUT,
    CORE_DATA,
    CORE_REQUEST,
    CORE_WAIT
  } ahb_state_t;

  ahb_state_t  state;
  logic        in_reset;          // reset seen at the previous edge
  logic        transfer;
  logic        start;
  logic [13:0] held_addr;
  logic        held_write;
  logic [2:0]  held_size;
  logic [13:0] address;
  logic        write;
  logic        size_ok;
  logic        register_valid;
  logic        model_region;
  logic        readout_region;
  logic        core_access;
  logic        bad_access;
  logic [1:0]  readout_select;
  logic [2:0]  status_sync;
  logic        ack_sync;
  logic        idle_sync;
  logic        core_ready;
  logic        status_settled;
  logic [2:0]  settle;
  logic        irq_sync;
  logic        hreadyout_q;
  logic        capture;           // a transfer seen during the reset, to be held
  logic [1:0]  held_edges;        // captures one and two edges ago
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        pending_write;
  logic [7:0]  pending_addr;

  // ADDRESS PHASE DECODE
  // A transfer held over the reset release is decoded from its captured
  // address phase.
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign start = (state == HOLD) || ((state == IDLE) && transfer);
  assign address = (state == HOLD) ? held_addr : ahb_haddr;
  assign write = (state == HOLD) ? held_write : ahb_hwrite;
  assign size_ok = (((state == HOLD) ? held_size : ahb_hsize) == 3'b010) && (address[1:0] == 2'b00);
  assign register_valid = (address[13:8] == 6'h00) && (address[7:2] <= 6'd13);
  assign model_region = (address[13:9] == 5'b00001);
  assign readout_region = address[13];
  assign core_access = register_valid || model_region;
  assign bad_access = !size_ok || !(core_access || (readout_region && !write));

  // Port B is addressed straight from the address phase, so the read
  // takes a single wait state. Each macro has a window of 512 words, and
  // words past the 256 of the macro alias the lower half.
  always_comb begin
    readout_en = 4'b0000;
    if (rst_n && start && size_ok && readout_region && !write) begin
      readout_en[address[12:11]] = 1'b1;
    end
  end

  assign readout_addr = address[9:2];

  // HANDSHAKE STATUS FROM THE CORE
  // The synchronized core reset clears the status at fabric edges only: it
  // holds the synchronizer's input low and masks its output, so that an
  // access pending at that edge ends with ERROR.
  synchronizer #(
    .WIDTH       (3),
    .RESET_VALUE (3'b000)
  ) u_handshake_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({hs_alive, hs_idle, hs_ack} & {3{core_rst_n}}),
    .q     (status_sync)
  );

  assign {core_ready, idle_sync, ack_sync} = status_sync & {3{core_rst_n}};

  // A fabric reset also clears the status synchronizers. Core accesses wait
  // until they hold the core's state again, so that the first access after
  // the release is not refused.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 3'b000;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  assign status_settled = settle[2];

  // TRANSFER STATE
  // The state and the bus outputs take the reset synchronously. A master may
  // start a transfer as soon as rst_fab_n rises, two edges before the reset
  // synchronizer lets go, so such a transfer is held with wait states. At
  // the edge where the reset begins the old transfer is dropped instead.
  // A held transfer waits the edge of its capture and the two after it, which
  // cover the synchronizer. In reset no register depends on its own value:
  // the capture and the two-stage shift of held_edges alone decide, so that
  // a power-up state of HOLD, or an unknown one, clears within three edges
  // of any reset.
  always_ff @(posedge clk) begin
    in_reset <= !rst_n;
  end

  // While the slave holds a transfer its wait states keep ahb_hready low, so
  // no second transfer is seen before the first is released.
  assign capture = !rst_n && in_reset && transfer;

  always_ff @(posedge clk) begin
    held_edges <= {held_edges[0], capture};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hresp_q <= 1'b0;
      if (capture || (in_reset && (held_edges != 2'b00))) begin
        state <= HOLD;
        hreadyout_q <= 1'b0;
      end else begin
        state <= IDLE;
        hreadyout_q <= 1'b1;
      end
    end else begin
      case (state)
        ERROR: begin
          hreadyout_q <= 1'b1;
          state <= IDLE;
        end
        READOUT: begin
          hreadyout_q <= 1'b1;
          state <= IDLE;
        end
        CORE_DATA: begin
          state <= CORE_REQUEST;
        end
        CORE_REQUEST: begin
          if (status_settled && !core_ready) begin
            hresp_q <= 1'b1;
            state <= ERROR;
          end else if (status_settled && idle_sync && !ack_sync) begin
            state <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (!core_ready) begin
            hresp_q <= 1'b1;
            state <= ERROR;
          end else if (ack_sync) begin
            hreadyout_q <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          hresp_q <= 1'b0;
          if (start) begin
            hreadyout_q <= 1'b0;
            if (bad_access) begin
              hresp_q <= 1'b1;
              state <= ERROR;
            end else if (readout_region) begin
              state <= READOUT;
            end else begin
              state <= CORE_DATA;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      held_addr <= ahb_haddr;
      held_write <= ahb_hwrite;
      held_size <= ahb_hsize;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_select <= 2'd0;
      pending_write <= 1'b0;
      pending_addr <= 8'd0;
    end else if (start) begin
      readout_select <= address[12:11];
      pending_write <= write;
      pending_addr <= address[9:2];
    end
  end

  // READ DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata_q <= 32'd0;
    end else if (state == READOUT) begin
      hrdata_q <= readout_rdata[32*readout_select +: 32];
    end else if (state == CORE_WAIT && ack_sync && !pending_write) begin
      hrdata_q <= hs_rdata;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;

  // HANDSHAKE REQUEST
  // Address and data are held from the cycle before the request rises until
  // the acknowledge has been seen.
  always_ff @(posedge clk) begin
    if (state == CORE_DATA) begin
      hs_write <= pending_write;
      hs_addr <= pending_addr;
      hs_wdata <= ahb_hwdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hs_req <= 1'b0;
    end else if (state == CORE_REQUEST && status_settled && core_ready && idle_sync && !ack_sync) begin
      hs_req <= 1'b1;
    end else if (state != CORE_WAIT || ack_sync || !core_ready) begin
      hs_req <= 1'b0;
    end
  end

  // INTERRUPT
  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (irq_level),
    .q     (irq_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

  // CHECKS
  a_request_held : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n) hs_req && !$fell(hs_req) |-> $stable(hs_addr) && $stable(hs_wdata) && $stable(hs_write))
    else $error("handshake data changed while the request was raised");

endmodule
