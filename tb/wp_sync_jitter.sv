// Synchronizer model for crossing tests, in which every change resolves one edge early, on time or late.
module wp_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // A change of d sampled at an edge reaches q at that edge, the next one or the one after, drawn
  // for each change from a generator seeded by +seed and the instance name. Instances of one bus
  // therefore resolve apart, as flip-flops do when they all sample a bus in mid-change.
  int unsigned state;
  logic sampled;
  logic values[3];
  int due[3];
  int pending;

  function automatic int unsigned draw();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state % 3;
  endfunction

  initial begin
    int unsigned seed;
    string name;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    name = $sformatf("%m");
    state = seed * 32'h9E37_79B9 + 32'h6A09_E667;
    for (int i = 0; i < name.len(); i++)
      state = state * 31 + name[i];
    if (state == 0)
      state = 1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= 1'b0;
      sampled = 1'b0;
      pending = 0;
    end else begin
      for (int i = 0; i < pending; i++)
        due[i]--;

      // Changes stay in order, so a late change holds back a quicker one behind it.
      if (d !== sampled) begin
        sampled = d;
        values[pending] = d;
        due[pending] = draw();
        if (pending > 0 && due[pending] < due[pending-1])
          due[pending] = due[pending-1];
        pending++;
      end

      while (pending > 0 && due[0] <= 0) begin
        q <= values[0];
        for (int i = 0; i < 2; i++) begin
          values[i] = values[i+1];
          due[i] = due[i+1];
        end
        pending--;
      end
    end
  end

endmodule
