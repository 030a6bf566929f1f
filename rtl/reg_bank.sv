// Core-side handshake responder and the control and status registers.
module reg_bank #(
  parameter int BEAMS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hs_req,
  input  logic             hs_write,
  input  logic [7:0]       hs_addr,
  input  logic [31:0]      hs_wdata,
  output logic             hs_ack,
  output logic             hs_idle,
  output logic             hs_alive,
  output logic [31:0]      hs_rdata,
  output logic             enable,
  output logic             rate,
  output logic             map_mode,
  output logic [1:0]       nh_sel,
  output logic [15:0]      epoch_words,
  output logic [11:0]      map_blocks,
  output logic [3:0]       map_shift,
  output logic [31:0]      load_at,
  output logic             rate_switch,
  output logic             map_cfg_change,
  output logic             map_release,
  output logic             update_set,
  output logic [BEAMS-1:0] update_bits,
  output logic             model_req,
  output logic             model_write,
  output logic [6:0]       model_addr,      // 64-bit word and half
  output logic [31:0]      model_wdata,
  input  logic             model_done,
  input  logic [31:0]      model_rdata,
  input  logic [BEAMS-1:0] update_pending,
  input  logic [BEAMS-1:0] aligned,
  input  logic             pass_busy,
  input  logic [31:0]      load_epoch,
  input  logic             running,
  input  logic [31:0]      epoch_count,
  input  logic             stream_fault,
  input  logic             fault_overflow,
  input  logic             fault_underflow,
  input  logic             fault_epoch,
  input  logic             fault_fifo_reset,
  input  logic             fault_restart,
  input  logic             map_ready,
  input  logic             map_sat,
  input  logic [BEAMS-1:0] map_valid,
  input  logic [15:0]      map_published,
  input  logic [15:0]      map_dropped,
  output logic             irq_level
);

  localparam logic [7:0] VERSION = 8'h02;
  localparam logic [7:0] BEAM_COUNT = 8'(BEAMS);
  localparam logic [15:0] MIN_EPOCH_WORDS = 16'(40 * BEAMS);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    MODEL,
    DONE
  } handshake_state_t;

  logic             irq_en;
  logic             fault_irq_en;
  handshake_state_t state;
  handshake_state_t state_next;
  logic             request;
  logic             access_write;
  logic [7:0]       access_addr;
  logic [31:0]      access_wdata;
  logic             register_write;
  logic [5:0]       register_index;
  logic [31:0]      register_rdata;
  logic [4:0]       sticky;
  logic [4:0]       sticky_set;
  logic [15:0]      fault_count;
  logic [31:0]      read_data;

  // HANDSHAKE
  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hs_req),
    .q     (request)
  );

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request) begin
          state_next = ACCESS;
        end
      end
      ACCESS: begin
        if (access_addr[7]) begin
          state_next = MODEL;
        end else begin
          state_next = DONE;
        end
      end
      MODEL: begin
        if (model_done) begin
          state_next = DONE;
        end
      end
      default: begin
        if (!request) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // The request fields are copied once the synchronized request is seen, so
  // nothing past this point depends on fabric registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      hs_ack <= 1'b0;
      hs_idle <= 1'b0;
      hs_alive <= 1'b0;
      access_write <= 1'b0;
      access_addr <= 8'd0;
      access_wdata <= 32'd0;
    end else begin
      state <= state_next;
      hs_ack <= (state_next == DONE);
      hs_idle <= (state_next == IDLE);
      hs_alive <= 1'b1;
      if (state == IDLE && request) begin
        access_write <= hs_write;
        access_addr <= hs_addr;
        access_wdata <= hs_wdata;
      end
    end
  end

  // No reset: the fabric side can still take read_data for a few of its
  // cycles after a core reset, so only an access may change it.
  always_ff @(posedge clk) begin
    if (state == ACCESS && !access_addr[7]) begin
      read_data <= access_write ? 32'd0 : register_rdata;
    end else if (state == MODEL && model_done) begin
      read_data <= model_rdata;
    end
  end

  assign hs_rdata = read_data;

  // MODEL MEMORY ACCESS
  assign model_req = (state == MODEL);
  assign model_write = access_write;
  assign model_addr = access_addr[6:0];
  assign model_wdata = access_wdata;

  // REGISTER WRITES
  assign register_write = (state == ACCESS) && !access_addr[7] && access_write;
  assign register_index = access_addr[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      rate <= 1'b0;
      map_mode <= 1'b0;
      irq_en <= 1'b0;
      fault_irq_en <= 1'b0;
      nh_sel <= 2'd0;
      epoch_words <= 16'd40920;
      map_blocks <= 12'd250;
      map_shift <= 4'd0;
      load_at <= 32'd0;
      rate_switch <= 1'b0;
      map_cfg_change <= 1'b0;
      map_release <= 1'b0;
      update_set <= 1'b0;
      update_bits <= '0;
    end else begin
      rate_switch <= 1'b0;
      map_cfg_change <= 1'b0;
      map_release <= 1'b0;
      update_set <= 1'b0;
      if (register_write) begin
        case (register_index)
          6'd1: begin
            enable <= access_wdata[0];
            rate <= access_wdata[1];
            map_mode <= access_wdata[2];
            irq_en <= access_wdata[3];
            nh_sel <= access_wdata[5:4];
            fault_irq_en <= access_wdata[6];
            rate_switch <= (access_wdata[1] != rate);
            map_cfg_change <= (access_wdata[2] != map_mode);
          end
          6'd2: begin
            epoch_words <= (access_wdata[15:0] < MIN_EPOCH_WORDS) ? MIN_EPOCH_WORDS : access_wdata[15:0];
          end
          6'd3: begin
            map_blocks <= (access_wdata[11:0] == 12'd0) ? 12'd1 : access_wdata[11:0];
            map_shift <= access_wdata[19:16];
            map_cfg_change <= 1'b1;
          end
          6'd4: begin
            update_set <= 1'b1;
            update_bits <= access_wdata[BEAMS-1:0];
          end
          6'd8: begin
            map_release <= access_wdata[0];
          end
          6'd13: begin
            load_at <= access_wdata;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // STATUS FLAGS
  // A flag that sets in the cycle of its clearing write stays set.
  assign sticky_set = {fault_restart, fault_fifo_reset, fault_epoch, fault_underflow, fault_overflow};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 5'd0;
    end else if (register_write && register_index == 6'd6) begin
      sticky <= (sticky & ~access_wdata[4:0]) | sticky_set;
    end else begin
      sticky <= sticky | sticky_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_count <= 16'd0;
    end else if (stream_fault) begin
      fault_count <= fault_count + 16'd1;
    end
  end

  // REGISTER READS
  always_comb begin
    register_rdata = 32'd0;
    case (register_index)
      6'd0: register_rdata = {16'h4442, BEAM_COUNT, VERSION};
      6'd1: register_rdata = {25'd0, fault_irq_en, nh_sel, irq_en, map_mode, rate, enable};
      6'd2: register_rdata = {16'd0, epoch_words};
      6'd3: register_rdata = {12'd0, map_shift, 4'd0, map_blocks};
      6'd4: register_rdata = 32'(update_pending);
      6'd5: register_rdata = 32'(aligned);
      6'd6: register_rdata = {14'd0, map_sat, map_ready, 6'd0, pass_busy, running, 3'd0, sticky};
      6'd7: register_rdata = 32'(map_valid);
      6'd9: register_rdata = epoch_count;
      6'd10: register_rdata = load_epoch;
      6'd11: register_rdata = {map_dropped, map_published};
      6'd12: register_rdata = {16'd0, fault_count};
      6'd13: register_rdata = load_at;
      default: register_rdata = 32'd0;
    endcase
  end

  // INTERRUPT LEVEL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= (irq_en && map_ready) || (fault_irq_en && (|sticky));
    end
  end

endmodule
