// Sample stream control. After go we count down to the cycle in which
// sample 0 of every band stands in the top's input registers, and from then
// on feed the inverse DFT and check the marker flags. The run flag follows
// the data to the FIFO input and is cleared at once when alignment is lost.
module brc_stream_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       go,
  input  logic       aligned,
  input  logic [7:0] marker,
  output logic       sample_run,
  output logic       write_run,
  output logic       marker_mismatch
);

  // Cycles from go at the alignment control to sample 0 in the input
  // registers: the top's go register, 54 cycles inside the partition from
  // algn_go to smp_data, and the top's input register.
  localparam int GO_TO_SAMPLE = 1 + 54 + 1;
  localparam logic [5:0] COUNT_START = 6'(GO_TO_SAMPLE - 1);

  // Register stages from the input registers to the FIFO input: three in
  // the inverse DFT and two in the synthesis filter
  localparam int WRITE_DELAY = 5;

  logic                   aligned_q;
  logic                   lost;
  logic [5:0]             count;
  logic [WRITE_DELAY-1:0] run_delay;

  assign lost = aligned_q & ~aligned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_q <= 1'b0;
      count <= '0;
      sample_run <= 1'b0;
      run_delay <= '0;
    end else begin
      aligned_q <= aligned;
      if (go) begin
        count <= COUNT_START;
        sample_run <= 1'b0;
      end else if (lost) begin
        count <= '0;
        sample_run <= 1'b0;
      end else if (count != 6'd0) begin
        count <= count - 6'd1;
        if (count == 6'd1) begin
          sample_run <= 1'b1;
        end
      end
      if (go || lost) begin
        run_delay <= '0;
      end else begin
        run_delay <= {run_delay[WRITE_DELAY-2:0], sample_run};
      end
    end
  end

  // Writes stop in the cycle in which alignment falls, not a cycle later
  assign write_run = run_delay[WRITE_DELAY-1] & aligned;

  // Marker check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_mismatch <= 1'b0;
    end else begin
      marker_mismatch <= sample_run & aligned & (|marker) & ~(&marker);
    end
  end

endmodule
