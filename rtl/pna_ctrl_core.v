// ----------------------------------------------------------------------------
// pna_ctrl_core.v : register file and accumulator readout
// ----------------------------------------------------------------------------
module pna_ctrl_core (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         apb_running,

  input  wire         request,
  input  wire [15:2]  request_address,
  input  wire [31:0]  request_write_data,
  input  wire         request_write,
  output reg          acknowledge,
  output reg  [31:0]  read_data,
  output reg          read_error,

  input  wire         coef_ready,
  input  wire         swap_pending,
  input  wire         active_set,
  input  wire         frames_valid,
  input  wire         frame_toggle,
  output reg          coef_write,
  output wire [5:0]   coef_address,
  output wire [31:0]  coef_data,
  output reg          swap_request,

  output reg          ctl_run,
  output reg          ctl_clear,
  output reg  [3:0]   acc_req,
  output wire [8:0]   acc_addr,
  input  wire [3:0]   acc_valid,
  input  wire [255:0] acc_data,
  input  wire [3:0]   evt_frame,
  input  wire [3:0]   evt_overflow,

  output reg          irq,
  output reg  [8:0]   status
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam [31:0] ID_VALUE        = 32'h504E_4101;

  localparam [2:0]  INDEX_ID        = 3'd0;
  localparam [2:0]  INDEX_CTRL      = 3'd1;
  localparam [2:0]  INDEX_STATUS    = 3'd2;
  localparam [2:0]  INDEX_IRQ       = 3'd3;
  localparam [2:0]  INDEX_ENABLE    = 3'd4;
  localparam [2:0]  INDEX_COUNT     = 3'd5;

  localparam [2:0]  STATE_IDLE      = 3'd0;
  localparam [2:0]  STATE_DECODE    = 3'd1;
  localparam [2:0]  STATE_FETCH     = 3'd2;
  localparam [2:0]  STATE_REPLY     = 3'd3;
  localparam [2:0]  STATE_DROP      = 3'd4;

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------

  wire request_seen;

  pna_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  reg  [2:0] state;
  wire       start;

  assign start = (state == STATE_IDLE) && request_seen;

  // --------------------------------------------------------------------------
  // Captured request
  // --------------------------------------------------------------------------

  // The held APB registers are taken once, when the request is seen, and
  // every decision below uses this copy.
  wire        capture_clk;
  reg  [15:2] address;
  reg  [31:0] write_data;
  reg         write;

  pna_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= 14'd0;
      write   <= 1'b0;
    end else begin
      address <= request_address;
      write   <= request_write;
    end
  end

  always @(posedge capture_clk) begin
    write_data <= request_write_data;
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  wire       decode;
  wire       register_space;
  wire       coef_space;
  wire       acc_space;
  wire [2:0] register_index;
  wire       mapped;
  wire       coef_rejected;
  wire [1:0] acc_slice;
  wire [8:0] acc_word;
  wire       acc_imaginary;

  assign decode         = (state == STATE_DECODE);
  assign register_space = (address[15:5] == 11'd0) && (address[4:2] <= INDEX_COUNT);
  assign coef_space     = (address[15:8] == 8'h10);
  assign acc_space      = (address[15:14] == 2'b10);
  assign register_index = address[4:2];
  assign mapped         = register_space || coef_space || acc_space;
  assign coef_rejected  = coef_space && write && swap_pending;
  assign acc_slice      = address[13:12];
  assign acc_word       = address[11:3];
  assign acc_imaginary  = address[2];

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------

  wire write_ctrl;
  wire write_irq;
  wire write_enable;
  wire write_coef;
  wire clear_write;

  assign write_ctrl   = decode && write && register_space && (register_index == INDEX_CTRL);
  assign write_irq    = decode && write && register_space && (register_index == INDEX_IRQ);
  assign write_enable = decode && write && register_space && (register_index == INDEX_ENABLE);
  assign write_coef   = decode && write && coef_space && !swap_pending;
  assign clear_write  = write_ctrl && write_data[1];

  // CLEAR and SWAP are one-cycle pulses, RUN is a level
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_run      <= 1'b0;
      ctl_clear    <= 1'b0;
      swap_request <= 1'b0;
      coef_write   <= 1'b0;
    end else begin
      ctl_run      <= write_ctrl ? write_data[0] : ctl_run;
      ctl_clear    <= clear_write;
      swap_request <= write_ctrl && write_data[2];
      coef_write   <= write_coef;
    end
  end

  // The captured copy stays put until the next transfer, which is long after
  // the channelizer has taken the word.
  assign coef_address = address[7:2];
  assign coef_data    = write_data;

  // --------------------------------------------------------------------------
  // Status and interrupts
  // --------------------------------------------------------------------------

  reg  [7:0] irq_status;
  reg  [7:0] irq_enable;
  wire [7:0] irq_event;
  wire [7:0] irq_cleared;
  wire [7:0] irq_status_next;
  wire [7:0] irq_enable_next;

  // status[7:4] is last cycle's overflow, so a rise is seen against it
  assign irq_event       = {evt_overflow & ~status[7:4], evt_frame};
  assign irq_cleared     = write_irq ? write_data[7:0] : 8'd0;
  assign irq_status_next = (irq_status & ~irq_cleared) | irq_event;
  assign irq_enable_next = write_enable ? write_data[7:0] : irq_enable;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status     <= 9'd0;
      irq_status <= 8'd0;
      irq_enable <= 8'd0;
      irq        <= 1'b0;
    end else begin
      status     <= {frame_toggle, evt_overflow, frames_valid, active_set, swap_pending, coef_ready};
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq        <= |(irq_status_next & irq_enable_next);
    end
  end

  // --------------------------------------------------------------------------
  // Offset frame count
  // --------------------------------------------------------------------------

  // Kept on the free-running clock. Behind a clock gate that stays shut
  // through reset, a simulation that starts with the reset already low would
  // never clear it.
  reg [31:0] frame_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 32'd0;
    end else if (clear_write) begin
      frame_count <= 32'd0;
    end else if (evt_frame[0]) begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Slice readout
  // --------------------------------------------------------------------------

  // One slice read may be outstanding. The record survives an APB reset,
  // which abandons the transfer, so that a late reply is dropped and never
  // taken as the answer to a new read.
  reg         record_busy;
  reg  [1:0]  record_slice;
  wire        issue;
  wire        reply;
  wire        reply_taken;
  reg  [63:0] reply_data;

  assign issue       = (state == STATE_FETCH) && apb_running && !record_busy;
  assign reply       = record_busy && acc_valid[record_slice];
  assign reply_taken = (state == STATE_REPLY) && apb_running && reply;

  always @(*) begin
    case (record_slice)
      2'd0:    reply_data = acc_data[63:0];
      2'd1:    reply_data = acc_data[127:64];
      2'd2:    reply_data = acc_data[191:128];
      default: reply_data = acc_data[255:192];
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_busy  <= 1'b0;
      record_slice <= 2'd0;
      acc_req      <= 4'd0;
    end else begin
      record_busy  <= issue || (record_busy && !reply);
      record_slice <= issue ? acc_slice : record_slice;
      acc_req[0]   <= issue && (acc_slice == 2'd0);
      acc_req[1]   <= issue && (acc_slice == 2'd1);
      acc_req[2]   <= issue && (acc_slice == 2'd2);
      acc_req[3]   <= issue && (acc_slice == 2'd3);
    end
  end

  assign acc_addr = acc_word;

  // --------------------------------------------------------------------------
  // Imaginary half hold
  // --------------------------------------------------------------------------

  wire        acc_read;
  wire        hold_hit;
  wire        fetch;
  wire        hold_load;
  wire        hold_clk;
  reg         hold_valid;
  reg  [10:0] hold_address;
  reg  [31:0] hold_imaginary;

  assign acc_read  = decode && !write && acc_space;
  assign hold_hit  = acc_read && acc_imaginary && hold_valid && (hold_address == address[13:3]);
  assign fetch     = acc_read && !hold_hit;
  assign hold_load = reply_taken && !acc_imaginary;

  pna_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (hold_load),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_address   <= address[13:3];
    hold_imaginary <= reply_data[63:32];
  end

  // every accumulator read ends the pairing, and a real half starts it again
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_load || (hold_valid && !acc_read);
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  reg  [31:0] register_value;
  reg  [31:0] direct_data;
  wire        respond;
  wire        response_clk;

  always @(*) begin
    case (register_index)
      INDEX_ID:     register_value = ID_VALUE;
      INDEX_CTRL:   register_value = {31'd0, ctl_run};
      INDEX_STATUS: register_value = {23'd0, status};
      INDEX_IRQ:    register_value = {24'd0, irq_status};
      INDEX_ENABLE: register_value = {24'd0, irq_enable};
      INDEX_COUNT:  register_value = frame_count;
      default:      register_value = 32'd0;
    endcase
  end

  always @(*) begin
    if (write) begin
      direct_data = 32'd0;
    end else if (register_space) begin
      direct_data = register_value;
    end else if (hold_hit) begin
      direct_data = hold_imaginary;
    end else begin
      direct_data = 32'd0;
    end
  end

  assign respond = (decode && !fetch) || reply_taken;

  pna_clock_gate u_response_gate (
    .clk     (clk),
    .enable  (respond),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  // No reset. A read whose acknowledge has reached the APB end completes
  // with this data even if rst_n is asserted in the meantime.
  always @(posedge response_clk) begin
    if (reply_taken) begin
      read_data  <= acc_imaginary ? reply_data[63:32] : reply_data[31:0];
      read_error <= 1'b0;
    end else begin
      read_data  <= direct_data;
      read_error <= !mapped || coef_rejected;
    end
  end

  // --------------------------------------------------------------------------
  // Handshake state
  // --------------------------------------------------------------------------

  // An APB reset abandons a slice read in progress and leaves without an
  // acknowledge. The request is already low then, so the drop state only
  // waits for that to reach this side.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request_seen) begin
            state <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          if (fetch) begin
            state <= STATE_FETCH;
          end else begin
            state       <= STATE_DROP;
            acknowledge <= 1'b1;
          end
        end
        STATE_FETCH: begin
          if (!apb_running) begin
            state <= STATE_DROP;
          end else if (!record_busy) begin
            state <= STATE_REPLY;
          end
        end
        STATE_REPLY: begin
          if (!apb_running) begin
            state <= STATE_DROP;
          end else if (reply) begin
            state       <= STATE_DROP;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            state       <= STATE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
