// Four-way select against its mapped LUTs

module select4_tb;
  parameter int WIDTH = 1;
  parameter int RANDOM_VECTORS = 50000;

  localparam int INPUTS = 2 + 4 * WIDTH;

  logic [1:0]            select;
  logic [3:0][WIDTH-1:0] in;
  logic [WIDTH-1:0]      plain;
  logic [WIDTH-1:0]      mapped;

  select4 #(.WIDTH(WIDTH)) plain_select (.select, .in, .out(plain));
  select4_mapped mapped_select (.select, .in, .out(mapped));

  logic [95:0] noise;
  longint      vectors = 0;
  longint      differ = 0;

  // compare both selects on the inputs now applied
  task automatic compare();
    #1;
    vectors++;
    if (mapped !== plain || plain !== in[select]) begin
      differ++;
      if (differ <= 5)
        $display("select4_tb: WIDTH %0d select %0d in %h: mapped %h, plain %h", WIDTH, select, in, mapped,
                 plain);
    end
  endtask

  initial begin
    // walk every input combination when there are few, else random ones
    if (INPUTS <= 16) begin
      for (longint vector = 0; vector < (64'd1 << INPUTS); vector++) begin
        {in, select} = vector[INPUTS-1:0];
        compare();
      end
    end else begin
      for (int count = 0; count < RANDOM_VECTORS; count++) begin
        noise = {$urandom, $urandom, $urandom};
        {in, select} = noise[INPUTS-1:0];
        compare();
      end
    end

    $display("select4_tb: WIDTH %0d, %0d input vectors, %0d differ", WIDTH, vectors, differ);
    if (differ == 0) $display("PASS select4_tb");
    else $display("FAIL select4_tb");
    $finish;
  end
endmodule
