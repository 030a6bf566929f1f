// Weight pass at each swap strobe: steering states, model loads and the beam weights from the calibration table.
module weight_gen #(
  parameter int BEAMS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       slot_phase,
  input  logic             word_valid,
  input  logic             word_epoch,
  input  logic             stream_fault,
  input  logic [31:0]      epoch_count,
  input  logic [31:0]      load_at,
  output logic             swap_ready,
  output logic [BEAMS-1:0] arm,
  output logic             wt_we,
  output logic [3:0]       wt_beam,
  output logic [3:0]       wt_element,
  output logic [5:0]       wt_i,
  output logic [5:0]       wt_q,
  output logic             ld_we,
  output logic [3:0]       ld_beam,
  output logic [1:0]       ld_word,
  output logic [63:0]      ld_data,
  input  logic             update_set,
  input  logic [BEAMS-1:0] update_bits,
  output logic [BEAMS-1:0] update_pending,
  output logic [BEAMS-1:0] aligned,
  output logic [31:0]      load_epoch,
  output logic             pass_busy,
  input  logic             model_req,
  input  logic             model_write,
  input  logic [6:0]       model_addr,
  input  logic [31:0]      model_wdata,
  output logic             model_done,
  output logic [31:0]      model_rdata
);

  // The first read is issued late enough that no weight or shadow is
  // written within 16 cycles of the swap strobe.
  localparam int ISSUE_START = 11;
  localparam int CAL_BASE = 48;
  localparam int FIRST_CAL = 4;
  localparam int LAST_ITEM = 19;
  localparam int BEAM_WIDTH = $clog2(BEAMS);

  typedef struct packed {
    logic [15:0] dpy;
    logic [15:0] dpx;
    logic [15:0] py;
    logic [15:0] px;
  } steering_t;

  typedef struct packed {
    logic                  valid;
    logic [4:0]            item;     // 0 to 3 model words, 4 to 19 calibration
    logic [BEAM_WIDTH-1:0] beam;
    logic                  advance;  // first read of a beam without a load
  } tag_t;

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_WAIT,
    HOST_DONE
  } host_state_t;

  logic                  strobe;
  logic                  swap;
  logic [BEAMS-1:0]      taken;
  logic [BEAMS-1:0]      armed;
  logic [BEAMS-1:0]      pending_all;     // pending bits with a write of this cycle
  logic [31:0]           load_target;     // LOAD_AT - 1, the first strobe whose pass takes the bits
  logic                  load_now;
  logic                  arm_allowed;     // no stream fault since the swap
  logic [4:0]            pass_cycle;
  logic                  issuing;
  logic                  issue_slot;
  logic                  issue;
  logic [BEAM_WIDTH-1:0] issue_beam;
  logic [4:0]            issue_item;
  logic                  pipeline_busy;
  tag_t                  tag_d1;
  tag_t                  tag_d2;
  tag_t                  tag_d3;
  tag_t                  tag_d4;
  tag_t                  tag_d5;
  steering_t             chain [BEAMS];
  steering_t             head_next;
  logic                  chain_shift;
  logic                  chain_clk;
  logic [15:0]           current_px;
  logic [15:0]           current_py;
  logic [63:0]           ram_rdata;
  logic                  ram_en;
  logic                  ram_we;
  logic [5:0]            ram_addr;
  logic [63:0]           ram_wmask;
  logic [1:0]            column;
  logic [1:0]            row;
  logic [15:0]           phase;           // element phase plus half a table step
  logic                  phase_valid;
  logic [3:0]            phase_element;
  logic [BEAM_WIDTH-1:0] phase_beam;
  logic [4:0]            phase_amplitude;
  logic                  table_valid;
  logic [3:0]            table_element;
  logic [BEAM_WIDTH-1:0] table_beam;
  logic [4:0]            table_amplitude;
  logic signed [6:0]     table_i;
  logic signed [6:0]     table_q;
  logic signed [12:0]    product_i;
  logic signed [12:0]    product_q;
  logic signed [12:0]    rounded_i;
  logic signed [12:0]    rounded_q;
  host_state_t           host_state;
  logic [1:0]            host_wait;
  logic                  host_issue;

  // COSINE TABLE
  // T[k] for k = 16q + r takes the first quarter at r or at 16 - r, by
  // the quadrant q, and is negative in the second and third quadrants.
  function automatic logic signed [6:0] cosine(input logic [5:0] k);
    logic [5:0] magnitude;
    case ({k[4], k[3:0]})
      5'h00: magnitude = 6'd32;
      5'h01: magnitude = 6'd32;
      5'h02: magnitude = 6'd31;
      5'h03: magnitude = 6'd31;
      5'h04: magnitude = 6'd30;
      5'h05: magnitude = 6'd28;
      5'h06: magnitude = 6'd27;
      5'h07: magnitude = 6'd25;
      5'h08: magnitude = 6'd23;
      5'h09: magnitude = 6'd20;
      5'h0a: magnitude = 6'd18;
      5'h0b: magnitude = 6'd15;
      5'h0c: magnitude = 6'd12;
      5'h0d: magnitude = 6'd9;
      5'h0e: magnitude = 6'd6;
      5'h0f: magnitude = 6'd3;
      5'h10: magnitude = 6'd0;
      5'h11: magnitude = 6'd3;
      5'h12: magnitude = 6'd6;
      5'h13: magnitude = 6'd9;
      5'h14: magnitude = 6'd12;
      5'h15: magnitude = 6'd15;
      5'h16: magnitude = 6'd18;
      5'h17: magnitude = 6'd20;
      5'h18: magnitude = 6'd23;
      5'h19: magnitude = 6'd25;
      5'h1a: magnitude = 6'd27;
      5'h1b: magnitude = 6'd28;
      5'h1c: magnitude = 6'd30;
      5'h1d: magnitude = 6'd31;
      5'h1e: magnitude = 6'd31;
      default: magnitude = 6'd32;
    endcase
    return (k[5] ^ k[4]) ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  endfunction

  // STROBE AND SWAP
  // A fault in the cycle of a strobe acts first, so that strobe applies no
  // armed load.
  assign strobe = (slot_phase == 2'd0) && word_valid && word_epoch;
  assign swap = strobe && swap_ready;
  assign swap_ready = !pass_busy;
  assign arm = stream_fault ? '0 : armed;

  // A pass takes the pending bits when LOAD_AT is 0 or names the strobe
  // after its own or an earlier one. The signed difference keeps a LOAD_AT
  // that has already passed from holding the bits until the count wraps.
  assign pending_all = update_pending | (update_set ? update_bits : '0);
  assign load_now = (load_at == 32'd0) || ($signed(load_target - epoch_count) <= 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_target <= 32'hffff_ffff;
      update_pending <= '0;
      taken <= '0;
      arm_allowed <= 1'b0;
      aligned <= '0;
      load_epoch <= 32'd0;
    end else begin
      load_target <= load_at - 32'd1;

      if (swap && load_now) begin
        taken <= pending_all;
        update_pending <= '0;
      end else begin
        if (swap) begin
          taken <= '0;
        end
        update_pending <= pending_all;
      end

      if (swap) begin
        arm_allowed <= 1'b1;
      end else if (stream_fault) begin
        arm_allowed <= 1'b0;
      end

      if (stream_fault) begin
        aligned <= '0;
      end else if (swap) begin
        aligned <= aligned | arm;
      end

      if (swap && (arm != '0)) begin
        load_epoch <= epoch_count;
      end
    end
  end

  // PASS CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_busy <= 1'b0;
      pass_cycle <= 5'd0;
      issuing <= 1'b0;
      issue_slot <= 1'b0;
      issue_beam <= '0;
      issue_item <= 5'd0;
      armed <= '0;
    end else begin
      if (swap) begin
        pass_busy <= 1'b1;
        pass_cycle <= 5'd0;
      end else if (pass_busy && pass_cycle != 5'd31) begin
        pass_cycle <= pass_cycle + 5'd1;
      end

      if (pass_busy && pass_cycle == 5'(ISSUE_START - 1)) begin
        issuing <= 1'b1;
        issue_slot <= 1'b0;
        issue_beam <= '0;
        issue_item <= taken[0] ? 5'd0 : 5'(FIRST_CAL);
      end else if (issuing) begin
        issue_slot <= !issue_slot;
        if (issue) begin
          if (issue_item != 5'(LAST_ITEM)) begin
            issue_item <= issue_item + 5'd1;
          end else if (issue_beam == BEAM_WIDTH'(BEAMS - 1)) begin
            issuing <= 1'b0;
          end else begin
            issue_beam <= issue_beam + 1'b1;
            issue_item <= taken[issue_beam + 1'b1] ? 5'd0 : 5'(FIRST_CAL);
          end
        end
      end

      // Loads taken by the pass are armed when it ends, ready for the next
      // swap. A fault during the pass leaves them unarmed, and a fault
      // outside a pass disarms at once.
      if (pass_busy && pass_cycle > 5'(ISSUE_START) && !issuing && !pipeline_busy) begin
        pass_busy <= 1'b0;
        armed <= (arm_allowed && !stream_fault) ? taken : '0;
      end else if (stream_fault && !pass_busy && !swap) begin
        armed <= '0;
      end
    end
  end

  assign issue = issuing && !issue_slot;
  assign pipeline_busy = tag_d1.valid || tag_d2.valid || tag_d3.valid || tag_d4.valid || tag_d5.valid || phase_valid || table_valid || wt_we || ld_we;

  // READ TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_d1 <= '0;
      tag_d2 <= '0;
      tag_d3 <= '0;
      tag_d4 <= '0;
      tag_d5 <= '0;
    end else begin
      tag_d1.valid <= issue;
      tag_d1.item <= issue_item;
      tag_d1.beam <= issue_beam;
      tag_d1.advance <= (issue_item == 5'(FIRST_CAL)) && !taken[issue_beam];
      tag_d2 <= tag_d1;
      tag_d3 <= tag_d2;
      tag_d4 <= tag_d3;
      tag_d5 <= tag_d4;
    end
  end

  // STEERING STATES
  // The states rotate by one beam each time a beam is processed, so the
  // current beam is always at the head and a pass brings them back in place.
  always_comb begin
    head_next = chain[0];
    chain_shift = 1'b0;
    if (tag_d4.valid && tag_d4.item == 5'd0) begin
      head_next = ram_rdata;
      chain_shift = 1'b1;
    end else if (tag_d4.valid && tag_d4.advance) begin
      head_next.px = chain[0].px + chain[0].dpx;
      head_next.py = chain[0].py + chain[0].dpy;
      chain_shift = 1'b1;
    end
  end

  clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (chain_shift),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BEAMS; b++) begin
        chain[b] <= '0;
      end
      current_px <= 16'd0;
      current_py <= 16'd0;
    end else begin
      for (int b = 0; b < BEAMS - 1; b++) begin
        chain[b] <= chain[b+1];
      end
      chain[BEAMS-1] <= head_next;
      current_px <= head_next.px;
      current_py <= head_next.py;
    end
  end

  // SHADOW LOADS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_we <= 1'b0;
      ld_beam <= 4'd0;
      ld_word <= 2'd0;
    end else begin
      ld_we <= tag_d4.valid && (tag_d4.item != 5'd0) && (tag_d4.item < 5'(FIRST_CAL));
      ld_beam <= 4'(tag_d4.beam);
      ld_word <= tag_d4.item[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (tag_d4.valid && tag_d4.item < 5'(FIRST_CAL)) begin
      ld_data <= ram_rdata;
    end
  end

  // ELEMENT PHASE
  // The calibration word stays in the read register for a second cycle,
  // after the steering state of a new beam has been updated.
  assign column = 2'(tag_d5.item - 5'(FIRST_CAL));
  assign row = 2'((tag_d5.item - 5'(FIRST_CAL)) >> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      phase <= 16'd0;
      phase_element <= 4'd0;
      phase_beam <= '0;
      phase_amplitude <= 5'd0;
    end else begin
      phase_valid <= tag_d5.valid && (tag_d5.item >= 5'(FIRST_CAL));
      phase <= 16'(column * current_px) + 16'(row * current_py) + ram_rdata[15:0] + 16'd512;
      phase_element <= 4'(tag_d5.item - 5'(FIRST_CAL));
      phase_beam <= tag_d5.beam;
      phase_amplitude <= ram_rdata[20:16];
    end
  end


  // TABLE LOOKUP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      table_element <= 4'd0;
      table_beam <= '0;
      table_amplitude <= 5'd0;
      table_i <= 7'sd0;
      table_q <= 7'sd0;
    end else begin
      table_valid <= phase_valid;
      table_element <= phase_element;
      table_beam <= phase_beam;
      table_amplitude <= phase_amplitude;
      table_i <= cosine(phase[15:10]);
      table_q <= cosine(phase[15:10] - 6'd16);
    end
  end

  // WEIGHTS
  assign product_i = $signed({1'b0, table_amplitude}) * table_i;
  assign product_q = $signed({1'b0, table_amplitude}) * table_q;
  assign rounded_i = (product_i + 13'sd16) >>> 5;
  assign rounded_q = (product_q + 13'sd16) >>> 5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wt_we <= 1'b0;
      wt_beam <= 4'd0;
      wt_element <= 4'd0;
      wt_i <= 6'd0;
      wt_q <= 6'd0;
    end else begin
      wt_we <= table_valid;
      wt_beam <= 4'(table_beam);
      wt_element <= table_element;
      wt_i <= rounded_i[5:0];
      wt_q <= rounded_q[5:0];
    end
  end

  // HOST ACCESS
  // The host waits while a pass runs, so a pass reads every model word
  // either wholly before or wholly after a host write.
  assign host_issue = (host_state == HOST_IDLE) && model_req && !pass_busy && !swap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_state <= HOST_IDLE;
      host_wait <= 2'd0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (host_issue) begin
            host_state <= HOST_WAIT;
            host_wait <= model_write ? 2'd0 : 2'd3;
          end
        end
        HOST_WAIT: begin
          if (host_wait == 2'd0) begin
            host_state <= HOST_DONE;
          end else begin
            host_wait <= host_wait - 2'd1;
          end
        end
        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  assign model_done = (host_state == HOST_DONE);
  assign model_rdata = model_addr[0] ? ram_rdata[63:32] : ram_rdata[31:0];

  // BEAM MODEL MEMORY
  // Address and enables are registered beside the macro.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_en <= 1'b0;
      ram_we <= 1'b0;
      ram_addr <= 6'd0;
    end else begin
      ram_en <= issue || host_issue;
      ram_we <= !issue && host_issue && model_write;
      if (issue && issue_item < 5'(FIRST_CAL)) begin
        ram_addr <= 6'({issue_beam, issue_item[1:0]});
      end else if (issue) begin
        ram_addr <= 6'(CAL_BASE) + 6'(issue_item - 5'(FIRST_CAL));
      end else begin
        ram_addr <= model_addr[6:1];
      end
    end
  end

  assign ram_wmask = model_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  sram_sp_64x64 u_model_ram (
    .clk   (clk),
    .en    (ram_en),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata ({model_wdata, model_wdata}),
    .wmask (ram_wmask),
    .rdata (ram_rdata)
  );

  // CHECKS
  a_writes_after_swap : assert property (@(posedge clk) disable iff (!rst_n) (wt_we || ld_we) |-> pass_busy && pass_cycle >= 5'd15)
    else $error("weight or shadow written within 16 cycles of the swap");

endmodule
