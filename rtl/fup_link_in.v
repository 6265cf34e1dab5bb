// Link layer input

module fup_link_in (
  input          lclk,
  input          link_rst,
  input          link_rst_next,
  input          rst,
  input          rst_next,
  input          lk_flit_valid,
  output         lk_flit_ready,
  input  [511:0] lk_flit_data,
  input          lk_flit_last,
  output         lk_credit_return,
  output         store_wen,
  output [6:0]   store_waddr,
  output [511:0] store_wdata,
  output         beat_valid,
  output [6:0]   beat_addr,
  output [511:0] beat_data,
  output [7:0]   wr_ptr,
  input          flit_done,
  output [31:0]  cnt_flits,
  output [31:0]  cnt_framing
);

  // Link-side state, cleared by the link reset alone
  reg [1:0] position;
  reg [5:0] outstanding;
  reg [5:0] returns_due;
  reg       discard;
  reg       restart;

  // Port registers
  reg         ready_q;
  reg         credit_q;
  reg         beat_valid_q;
  reg [511:0] beat_data_q;

  // Request path
  reg [7:0]  wr_ptr_q;
  reg        flit_hit;
  reg        framing_hit;
  reg [31:0] flits_count;
  reg [31:0] framing_count;

  // Decode the transfer
  wire       transfer = lk_flit_valid & ready_q;
  wire       flit_start = transfer & (position == 2'd0);
  wire       fourth_beat = position == 2'd3;
  wire [1:0] position_next = position + {1'b0, transfer};
  wire       credit_now = (returns_due != 6'd0) & !rst & !link_rst & !link_rst_next;
  wire [5:0] outstanding_next = outstanding + {5'd0, flit_start} - {5'd0, credit_now};
  wire       done_counted = flit_done & !restart;

  // Track beats and credits
  always @(posedge lclk) begin
    if (link_rst) begin
      position <= 2'd0;
      outstanding <= 6'd0;
      returns_due <= 6'd0;
      discard <= 1'b0;
    end else if (rst) begin
      // A datapath reset alone loses every flit held. All their credits fall due, and
      // the rest of a flit in transfer is dropped to keep the framing.
      position <= position_next;
      outstanding <= outstanding_next;
      returns_due <= outstanding_next;
      discard <= position_next != 2'd0;
    end else begin
      position <= position_next;
      outstanding <= outstanding_next;
      returns_due <= returns_due + {5'd0, done_counted} - {5'd0, credit_now};
      if (transfer && fourth_beat) begin
        discard <= 1'b0;
      end
    end
  end

  // Hold off after a link reset
  // The datapath reset follows the link reset by a few cycles. Until it has come, the
  // port stays closed and flit_done is ignored, because the link reset has already
  // written off those flits.
  always @(posedge lclk) begin
    if (link_rst) begin
      restart <= 1'b1;
    end else if (rst) begin
      restart <= 1'b0;
    end
  end

  // Drive the port
  // The link reset's next state closes the port and stops credits at the edge where the
  // link reset register takes the fall, since the link layer is already in reset then.
  always @(posedge lclk) begin
    ready_q <= !(link_rst_next | link_rst | rst | rst_next | restart);
    credit_q <= credit_now;
  end

  assign lk_flit_ready = ready_q;
  assign lk_credit_return = credit_q;

  // Register the beat
  always @(posedge lclk) begin
    beat_valid_q <= transfer & !discard & !rst & !link_rst;
    beat_data_q <= lk_flit_data;
  end

  // Write the store and advance the pointer
  always @(posedge lclk) begin
    if (rst) begin
      wr_ptr_q <= 8'd0;
    end else if (beat_valid_q) begin
      wr_ptr_q <= wr_ptr_q + 8'd1;
    end
  end

  assign store_wen = beat_valid_q;
  assign store_waddr = wr_ptr_q[6:0];
  assign store_wdata = beat_data_q;
  assign beat_valid = beat_valid_q;
  assign beat_addr = wr_ptr_q[6:0];
  assign beat_data = beat_data_q;
  assign wr_ptr = wr_ptr_q;

  // Count flits and framing errors
  always @(posedge lclk) begin
    flit_hit <= flit_start;
    framing_hit <= transfer & (lk_flit_last != fourth_beat);
  end

  always @(posedge lclk) begin
    if (rst) begin
      flits_count <= 32'd0;
      framing_count <= 32'd0;
    end else begin
      flits_count <= flits_count + {31'd0, flit_hit};
      framing_count <= framing_count + {31'd0, framing_hit};
    end
  end

  assign cnt_flits = flits_count;
  assign cnt_framing = framing_count;

endmodule
