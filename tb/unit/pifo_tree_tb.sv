// Unit testbench of the sorting tree against a behavioural PIFO.
module pifo_tree_tb;

  localparam int RANK_BITS = pifo_pkg::RANK_BITS;
  localparam int FLOW_BITS = pifo_pkg::FLOW_BITS;
  localparam int CAPACITY = pifo_pkg::CAPACITY;
  localparam int WAYS = pifo_pkg::WAYS;
  localparam int ERROR_PRINTS = 10;

  logic                 clk;
  logic                 rst = 1'b1;
  logic                 op_valid = 1'b0;
  logic                 op_insert = 1'b0;
  logic [RANK_BITS-1:0] op_rank = '0;
  logic [FLOW_BITS-1:0] op_flow = '0;
  logic [RANK_BITS-1:0] extract_rank;
  logic [FLOW_BITS-1:0] extract_flow;

  pifo_tree u_dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .op_valid     (op_valid),
    .op_insert    (op_insert),
    .op_rank      (op_rank),
    .op_flow      (op_flow),
    .extract_rank (extract_rank),
    .extract_flow (extract_flow)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // BEHAVIOURAL PIFO
  logic [RANK_BITS-1:0] model_rank[$];
  logic [FLOW_BITS-1:0] model_flow[$];
  logic [RANK_BITS-1:0] vtime;        // last extracted rank; live ranks stay within 2^16 ahead
  int                   errors;
  int                   inserts;
  int                   extracts;

  function automatic int model_min();
    int best;
    best = 0;
    for (int i = 1; i < model_rank.size(); i++) begin
      if (pifo_pkg::rank_before(model_rank[i], model_rank[best])) begin
        best = i;
      end
    end
    return best;
  endfunction

  function automatic void report(string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  function automatic void check_extract();
    int best;
    int found;
    best = model_min();
    found = -1;
    extracts++;
    if ($isunknown({extract_rank, extract_flow})) begin
      report("extract result unknown");
    end else if (extract_rank != model_rank[best]) begin
      report($sformatf("extract rank %0d flow %0d, expected rank %0d (%0d entries)",
                       extract_rank, extract_flow, model_rank[best], model_rank.size()));
    end else begin
      for (int i = 0; i < model_rank.size() && found < 0; i++) begin
        if (model_rank[i] == extract_rank && model_flow[i] == extract_flow) begin
          found = i;
        end
      end
      if (found < 0) begin
        report($sformatf("extract rank %0d flow %0d is not in the tree", extract_rank, extract_flow));
      end
    end
    if (found < 0) begin
      found = best;
    end
    vtime = model_rank[found];
    model_rank.delete(found);
    model_flow.delete(found);
  endfunction

  // ONE OPERATION PER CYCLE
  task automatic cycle(input bit valid, input bit insert, input logic [RANK_BITS-1:0] rank);
    @(negedge clk);
    op_valid = valid;
    op_insert = insert;
    op_rank = rank;
    op_flow = FLOW_BITS'($urandom);
    #1;
    if (valid && insert) begin
      if (model_rank.size() >= CAPACITY) begin
        $fatal(1, "testbench inserts into a full tree");
      end
      model_rank.push_back(op_rank);
      model_flow.push_back(op_flow);
      inserts++;
    end else if (valid) begin
      if (model_rank.size() == 0) begin
        $fatal(1, "testbench extracts from an empty tree");
      end
      check_extract();
    end
  endtask

  task automatic insert_rank(input logic [RANK_BITS-1:0] offset);
    cycle(1'b1, 1'b1, vtime + offset);
  endtask

  task automatic extract();
    cycle(1'b1, 1'b0, '0);
  endtask

  task automatic idle();
    cycle(1'b0, 1'b0, RANK_BITS'($urandom));
  endtask

  task automatic reset_tree();
    @(negedge clk);
    rst = 1'b1;
    op_valid = 1'b0;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    model_rank.delete();
    model_flow.delete();
  endtask

  task automatic drain();
    while (model_rank.size() > 0) begin
      extract();
    end
  endtask

  // RANK PATTERNS
  // With inserts only, insert i goes to root way i % WAYS, and inside that subtree the
  // arrivals rotate over the ways in turn. These ranks keep every new entry behind the
  // entries on its path, so the smallest ranks fill one path and drain through it.
  function automatic logic [RANK_BITS-1:0] path_rank(input int i);
    int k;
    int p;
    int q;
    if (i % WAYS != 0) begin
      return RANK_BITS'(40000 + $urandom_range(20000));
    end
    k = i / WAYS;
    if (k == 0) begin
      return RANK_BITS'(0);
    end
    p = k - 1;
    if (p / WAYS == 0) begin
      return RANK_BITS'(1 + (p % WAYS) * 4096);
    end
    q = p / WAYS - 1;
    return RANK_BITS'(2 + (p % WAYS) * 4096 + (q % WAYS) * 64 + q / WAYS);
  endfunction

  task automatic fill_drain(input int pattern, input int count);
    for (int i = 0; i < count; i++) begin
      case (pattern)
        0: insert_rank(RANK_BITS'($urandom_range(65535)));
        1: insert_rank(path_rank(i));
        2: insert_rank(RANK_BITS'(i * 13));
        3: insert_rank(RANK_BITS'(65000 - i * 13));
        default: insert_rank(RANK_BITS'($urandom_range(3)));
      endcase
    end
    drain();
  endtask

  // Keeps the occupancy near a target while inserts and extracts alternate.
  task automatic alternate(input int level, input int count);
    while (model_rank.size() < level) begin
      insert_rank(RANK_BITS'($urandom_range(65535)));
    end
    for (int i = 0; i < count; i++) begin
      insert_rank(RANK_BITS'($urandom_range(65535)));
      extract();
    end
  endtask

  // Random operations, biased towards inserts with the given weight in percent.
  task automatic random_mix(input int insert_weight, input int count, input int rank_span, input int idle_weight);
    for (int i = 0; i < count; i++) begin
      int roll;
      roll = $urandom_range(99);
      if (roll < idle_weight) begin
        idle();
      end else if (model_rank.size() == 0
               || (model_rank.size() < CAPACITY && $urandom_range(99) < insert_weight)) begin
        insert_rank(RANK_BITS'($urandom_range(rank_span - 1)));
      end else begin
        extract();
      end
    end
  endtask

  // COVERAGE OF THE REFILL CASES
  int depth_one;
  int depth_two;
  int depth_three;
  int meets[3];
  int side_landings[2];

  always @(posedge clk) begin
    if (!rst && op_valid && !op_insert && u_dut.pending[0]) begin
      depth_one <= depth_one + 1;
      if (u_dut.pending[1]) begin
        depth_two <= depth_two + 1;
        if (u_dut.pending[2]) begin
          depth_three <= depth_three + 1;
        end
      end
    end
    if (!rst) begin
      meets[0] <= meets[0] + int'(u_dut.u_root.u_work.meet);
      meets[1] <= meets[1] + int'(u_dut.u_level1.u_work.meet);
      meets[2] <= meets[2] + int'(u_dut.u_level2.u_work.meet);
      if (u_dut.u_level1.result_valid && u_dut.u_level1.result_hole_valid
          && !(u_dut.u_level1.op_valid && u_dut.u_level1.op_source[0])) begin
        side_landings[0] <= side_landings[0] + 1;
      end
      if (u_dut.u_level2.result_valid && u_dut.u_level2.result_hole_valid
          && !(u_dut.u_level2.op_valid && u_dut.u_level2.op_source[0])) begin
        side_landings[1] <= side_landings[1] + 1;
      end
    end
  end

  // SEQUENCE
  initial begin
    errors = 0;
    inserts = 0;
    extracts = 0;
    vtime = RANK_BITS'($urandom);
    reset_tree();

    // Directed
    fill_drain(1, CAPACITY);
    fill_drain(0, CAPACITY);
    fill_drain(2, CAPACITY);
    fill_drain(3, CAPACITY);
    fill_drain(4, CAPACITY);
    fill_drain(1, CAPACITY / 2);
    alternate(CAPACITY - 1, 2000);
    alternate(40, 2000);
    drain();
    alternate(0, 500);
    drain();

    // Reset with entries in the tree, then reuse the stale macro contents
    random_mix(70, 3000, 65536, 5);
    reset_tree();
    fill_drain(0, CAPACITY / 8);

    // Random mixes
    random_mix(60, 20000, 65536, 5);
    random_mix(30, 10000, 65536, 5);
    random_mix(55, 20000, 4, 10);
    random_mix(90, 6000, 65536, 0);
    random_mix(50, 20000, 65536, 20);
    random_mix(10, 6000, 65536, 0);
    drain();

    $display("pifo_tree_tb: %0d inserts, %0d extracts checked", inserts, extracts);
    $display("pifo_tree_tb: pending depth 1/2/3: %0d %0d %0d, insert meets refill at levels 0/1/2: %0d %0d %0d, refill beside the worked node at levels 1/2: %0d %0d",
             depth_one, depth_two, depth_three, meets[0], meets[1], meets[2], side_landings[0], side_landings[1]);
    if (depth_three == 0 || meets[0] == 0 || meets[1] == 0 || meets[2] == 0
        || side_landings[0] == 0 || side_landings[1] == 0) begin
      report("a refill case was never exercised");
    end
    if (errors != 0) begin
      $display("pifo_tree_tb: FAIL, %0d errors", errors);
      $fatal(1, "pifo_tree_tb failed");
    end
    $display("pifo_tree_tb: PASS");
    $finish;
  end

endmodule
