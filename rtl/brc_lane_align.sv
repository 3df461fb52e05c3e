// Read side of the elastic buffer. After a clear or a hunt we drain the
// buffer, then read until a marker is at the head and hold it there with
// ready raised. On go the held marker is read first and every second cycle
// after that one word is taken and sent out as two samples. A marker slot
// repeats the samples of the word read before it, flagged as marker samples.
module brc_lane_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        go,
  input  logic        hunt,

  output logic        buf_take,
  input  logic [47:0] buf_data,
  input  logic        buf_marker,
  input  logic        buf_nonempty,
  input  logic [5:0]  buf_count,
  input  logic        buf_clear,

  output logic        sample_valid,
  output logic        sample_first,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,
  output logic        sample_marker,
  output logic        algn_ready,

  output logic        buf_error,
  output logic [5:0]  occupancy,
  output logic        state_run,
  output logic        state_hold,
  output logic        state_clear
);

  localparam logic [5:0] COUNT_LOW = 6'd2;
  localparam logic [5:0] COUNT_HIGH = 6'd30;

  typedef enum logic [2:0] {
    CLEAR,
    DRAIN,
    SEARCH,
    HOLD,
    RUN
  } state_t;

  state_t      state;
  logic        second_pending;
  logic        slot_marker;
  logic [47:0] last_word;
  logic        start;
  logic        word_slot;
  logic        second_slot;
  logic        word_taken;
  logic        fresh_word;

  // Slots
  assign start = (state == HOLD) & go & ~hunt & ~buf_clear;
  assign word_slot = start | ((state == RUN) & ~second_pending & ~hunt & ~buf_clear);
  assign second_slot = (state == RUN) & second_pending & ~hunt & ~buf_clear;

  // Buffer reads
  always_comb begin
    case (state)
      DRAIN:   buf_take = buf_nonempty;
      SEARCH:  buf_take = buf_nonempty & ~buf_marker;
      HOLD:    buf_take = start;
      RUN:     buf_take = word_slot;
      default: buf_take = 1'b0;
    endcase
  end

  assign word_taken = buf_take & buf_nonempty & ~buf_clear;
  assign fresh_word = buf_nonempty & ~buf_marker;

  // Last word taken out, source of every marker slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_word <= '0;
    end else if (word_taken && !buf_marker) begin
      last_word <= buf_data;
    end
  end

  // State
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
    end else if (buf_clear) begin
      state <= CLEAR;
    end else begin
      case (state)
        CLEAR: begin
          state <= DRAIN;
        end
        DRAIN: begin
          if (!buf_nonempty) begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          if (buf_nonempty && buf_marker) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (hunt) begin
            state <= DRAIN;
          end else if (go) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (hunt) begin
            state <= DRAIN;
          end
        end
        default: begin
          state <= CLEAR;
        end
      endcase
    end
  end

  // Sample register
  // An empty buffer at a word slot leaves the pointer where it is and sends
  // the last word again, so the stream keeps its rate while buf_error shows
  // the fault.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      slot_marker <= 1'b0;
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_marker <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
    end else if (word_slot) begin
      second_pending <= 1'b1;
      sample_valid <= 1'b1;
      sample_first <= start;
      if (fresh_word) begin
        slot_marker <= 1'b0;
        sample_marker <= 1'b0;
        sample_i <= buf_data[11:0];
        sample_q <= buf_data[23:12];
      end else begin
        slot_marker <= buf_nonempty;
        sample_marker <= buf_nonempty;
        sample_i <= last_word[11:0];
        sample_q <= last_word[23:12];
      end
    end else if (second_slot) begin
      second_pending <= 1'b0;
      sample_valid <= 1'b1;
      sample_first <= 1'b0;
      sample_marker <= slot_marker;
      sample_i <= last_word[35:24];
      sample_q <= last_word[47:36];
    end else begin
      second_pending <= 1'b0;
      slot_marker <= 1'b0;
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_marker <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_error <= 1'b0;
    end else begin
      buf_error <= word_slot & ((buf_count < COUNT_LOW) | (buf_count > COUNT_HIGH));
    end
  end

  assign occupancy = buf_count;
  assign algn_ready = (state == HOLD) | (state == RUN);
  assign state_run = state == RUN;
  assign state_hold = state == HOLD;
  assign state_clear = state == CLEAR;

  // Sample 0 is always the held marker slot
  first_is_marker : assert property (@(posedge clk) disable iff (!rst_n) sample_first |-> sample_marker);

endmodule
