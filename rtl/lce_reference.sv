// Field-sync reference bits, generated downward from position 727 for the broadcast and the offset stream.
module lce_reference
  import lce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        freeze,
  input  logic        field_odd,
  input  logic        load,
  input  logic [10:0] reference_start,
  input  logic [10:0] offset_start,
  output logic        reference_bit,
  output logic        reference_first,
  output logic        reference_last,
  output logic        offset_bit,
  output logic        offset_valid
);

  // The sequences run backwards, so each window is loaded with its state at the
  // end of the sequence: x(510), x(0) to x(7) for PN511 and y(62), y(0) to y(4)
  // for PN63. Both are periodic over their whole span, so the PN63 window runs on
  // across the three copies without a reload.
  localparam logic [8:0] PN511_END = 9'b1_0000_0000;
  localparam logic [5:0] PN63_END = 6'b00_1110;
  // Bit j is position 704 + j.
  localparam logic [23:0] MODE_BITS = 24'b0101_1010_0101_1010_1111_0000;
  localparam int LAST_POSITION = REF_LENGTH - 1;

  logic        running;
  logic [10:0] start [2];
  logic [1:0]  stream_bit;
  logic [1:0][10:0] stream_position;

  assign start[0] = reference_start;
  assign start[1] = offset_start;

  // RUN CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (freeze) begin
      running <= 1'b0;
    end else if (load) begin
      running <= 1'b1;
    end else if (reference_last) begin
      running <= 1'b0;
    end
  end

  // STREAMS
  for (genvar stream = 0; stream < 2; stream++) begin : g_stream
    logic [10:0] position;
    logic [8:0]  pn511;
    logic [5:0]  pn63;
    logic        pn511_step;
    logic        pn63_step;
    logic        middle_copy;
    logic        value;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        position <= '0;
      end else if (load) begin
        position <= start[stream];
      end else if (running) begin
        position <= position - 11'd1;
      end
    end

    assign pn511_step = (position >= 11'd5) && (position <= 11'd514);
    assign pn63_step = (position >= 11'd516) && (position <= 11'd703);

    always_ff @(posedge clk) begin
      if (load) begin
        pn511 <= PN511_END;
        pn63 <= PN63_END;
      end else if (running) begin
        if (pn511_step) begin
          pn511 <= {pn511[7:0], pn511[8] ^ pn511[6] ^ pn511[5] ^ pn511[3] ^ pn511[2] ^ pn511[0]};
        end
        if (pn63_step) begin
          pn63 <= {pn63[4:0], pn63[5] ^ pn63[0]};
        end
      end
    end

    // Bit selection
    assign middle_copy = (position >= 11'd578) && (position <= 11'd640);

    always_comb begin
      if (position <= 11'd3) begin
        value = ~(position[1] ^ position[0]);
      end else if (position <= 11'd514) begin
        value = pn511[0];
      end else if (position <= 11'd703) begin
        value = pn63[0] ^ (middle_copy & field_odd);
      end else if (position <= 11'(LAST_POSITION)) begin
        value = MODE_BITS[position[4:0]];
      end else begin
        value = 1'b0;
      end
    end

    assign stream_bit[stream] = value;
    assign stream_position[stream] = position;
  end

  // OUTPUTS
  assign reference_bit = stream_bit[0];
  assign reference_first = running && (stream_position[0] == 11'(LAST_POSITION));
  assign reference_last = running && (stream_position[0] == 11'd0);
  assign offset_bit = stream_bit[1];
  assign offset_valid = running && (stream_position[1] <= 11'(LAST_POSITION));

endmodule
