// Handshake crossing testbench


module tb_bus_sync;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // clocks, the target's can be stopped
  logic source_clk = 0;
  logic target_clk = 0;
  logic target_running = 1;
  always #10 source_clk = !source_clk;
  initial begin
    #3;
    forever begin
      #5;
      if (target_running) target_clk = !target_clk;
    end
  end

  // domain resets as the core makes them
  logic source_request = 1;
  logic target_request = 1;
  logic source_rst;
  logic target_rst;
  reset_sync source_reset (.clk(source_clk), .rst_in(source_request), .rst_out(source_rst));
  reset_sync target_reset (.clk(target_clk), .rst_in(target_request), .rst_out(target_rst));

  logic        source_valid = 0;
  logic [15:0] source_data;
  logic        source_busy;
  logic        target_valid;
  logic [15:0] target_data;

  bus_sync #(.WIDTH(16)) crossing (.*);

  // record what the source accepted and what the target delivered
  logic [15:0] next_value = 16'd1;
  logic [15:0] loaded [$];
  logic [15:0] delivered [$];

  always @(posedge source_clk) begin
    if (source_valid && !source_busy) begin
      loaded.push_back(source_data);
      next_value <= next_value + 1'b1;
    end
  end

  always @(posedge target_clk) begin
    if (target_valid) delivered.push_back(target_data);
  end

  assign source_data = next_value;

  // Send a batch and require every value to arrive once, in order
  task automatic batch(input int count, input string label);
    int loaded_before;
    int delivered_before;
    int missing;
    loaded_before = loaded.size();
    delivered_before = delivered.size();
    source_valid = 1;
    while (loaded.size() < loaded_before + count) @(posedge source_clk);
    @(negedge source_clk);
    source_valid = 0;
    repeat (40) @(posedge source_clk);
    missing = 0;
    for (int i = 0; i < count; i++) begin
      if (delivered_before + i >= delivered.size()
          || delivered[delivered_before + i] != loaded[loaded_before + i]) missing++;
    end
    check(missing == 0, $sformatf("%s: %0d of %0d values lost or out of order", label, missing, count));
    check(delivered.size() == delivered_before + count,
          $sformatf("%s: %0d values delivered, %0d loaded", label, delivered.size() - delivered_before, count));
  endtask

  // Leave the target's acknowledge high with its clock stopped
  task automatic freeze_at_acknowledge();
    source_valid = 1;
    while (!crossing.acknowledge) @(posedge target_clk);
    #1 target_running = 0;
    @(negedge source_clk);
    source_valid = 0;
    repeat (4) @(posedge source_clk);
  endtask

  // Pulse one side's reset and check that neither side accepts meanwhile
  task automatic pulse_reset(input bit source_side, input bit target_side);
    if (source_side) source_request = 1;
    if (target_side) target_request = 1;
    repeat (2) @(posedge source_clk);
    check(source_busy, "the source side accepts a value while a side is in reset");
    repeat (20) @(posedge source_clk);
    source_request = 0;
    target_request = 0;
  endtask

  initial begin
    $display("tb_bus_sync: start");
    repeat (8) @(posedge source_clk);
    source_request = 0;
    target_request = 0;
    repeat (8) @(posedge source_clk);

    $display("tb_bus_sync: transfers without resets");
    batch(50, "no reset");

    $display("tb_bus_sync: source reset while the stopped target holds its acknowledge");
    freeze_at_acknowledge();
    pulse_reset(1, 0);
    source_valid = 1;
    repeat (10) @(posedge source_clk);
    source_valid = 0;
    repeat (10) @(posedge source_clk);
    check(source_busy, "the first value after the reset ended without the target clock");
    target_running = 1;
    repeat (40) @(posedge source_clk);
    check(delivered.size() > 0 && delivered[$] == loaded[$],
          "the value loaded after the source reset was not delivered");
    batch(20, "after the source reset");

    $display("tb_bus_sync: target reset while the stopped target holds its acknowledge");
    freeze_at_acknowledge();
    pulse_reset(0, 1);
    target_running = 1;
    batch(20, "after the target reset");

    $display("tb_bus_sync: target reset in mid-transfer");
    source_valid = 1;
    while (!crossing.request) @(posedge source_clk);
    source_valid = 0;
    pulse_reset(0, 1);
    check(!target_valid, "the target delivers a value while in reset");
    batch(20, "after the target reset in mid-transfer");

    $display("tb_bus_sync: %0d passed, %0d failed", passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: tb_bus_sync timed out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
