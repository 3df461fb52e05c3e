// Two-stage synchronizer whose first stage may resolve a changed bit a cycle late
module brc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  // A bit that changes may keep its old value for one edge, as a metastable
  // first stage can, and takes the new one at the next. Every bit draws on
  // its own, so a bus can be captured partly old and partly new. The draws
  // are seeded from the instance name, so every run repeats itself.
  int late_percent = 50;
  logic [31:0] random_state;
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] held = '0;

  initial begin
    string name;
    int seed;
    name = $sformatf("%m");
    random_state = 32'h811c9dc5;
    for (int position = 0; position < name.len(); position++)
      random_state = (random_state ^ 32'(name[position])) * 32'h01000193;
    if ($value$plusargs("late_seed=%d", seed))
      random_state = random_state ^ 32'(seed);
    if (random_state == 32'h0)
      random_state = 32'h1;
    void'($value$plusargs("late_percent=%d", late_percent));
  end

  function automatic logic [31:0] draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  always @(posedge clk) begin
    for (int index = 0; index < WIDTH; index++) begin
      if (async_in[index] !== stage1[index] && !held[index] && draw() % 100 < late_percent) begin
        held[index] = 1'b1;
      end else begin
        held[index] = 1'b0;
        stage1[index] <= async_in[index];
      end
    end
    stage2 <= stage1;
  end

  assign sync_out = stage2;

endmodule
