// Read-only status port

module status_port #(
  parameter int COUNT = 4,
  parameter bit LATE_STROBES = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   reg_request,
  input  logic                   reg_write,
  input  logic [11:0]            reg_address,
  input  logic [COUNT-1:0][31:0] values,
  output logic [COUNT-1:0]       read_strobe,

  output logic                   reg_done,
  output logic [31:0]            reg_read_data,
  output logic                   reg_address_error
);

  // Register the access beside the port. One crossing serves several units,
  // so every port keeps its own copy, and the keep stops synthesis from
  // merging the copies of different ports back into one far-reaching register.
  logic        request;
  logic        write;
  logic [11:0] address;

  status_request access (
    .clk, .rst, .reg_request, .reg_write, .reg_address, .request, .write, .address
  );

  // Decode the access into registers before the read multiplexer, so the
  // strobes that clear the counters and select the value start at flip-flops.
  // The answer then comes a cycle later.
  logic             answer;
  logic             answer_error;
  logic [COUNT-1:0] strobe;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      answer       <= 1'b0;
      answer_error <= 1'b0;
      strobe       <= '0;
    end else begin
      answer       <= request;
      answer_error <= write || address >= 12'(COUNT);
      for (int index = 0; index < COUNT; index++)
        strobe[index] <= request && !write && address == 12'(index);
    end
  end

  // Strobe the register being read, so that its owner can clear it. With
  // LATE_STROBES the strobes pass one more register, kept once per counter so
  // that each copy can sit by its own counter, and the value is taken and the
  // answer given a cycle later, on the edge where the counter clears.
  logic             answer_taken;
  logic             error_taken;
  logic [COUNT-1:0] select;

  if (LATE_STROBES) begin : late
    for (genvar index = 0; index < COUNT; index++) begin : strobe_copy
      (* keep *)
      always_ff @(posedge clk or posedge rst) begin
        if (rst) read_strobe[index] <= 1'b0;
        else     read_strobe[index] <= strobe[index];
      end
    end

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        answer_taken <= 1'b0;
        error_taken  <= 1'b0;
        select       <= '0;
      end else begin
        answer_taken <= answer;
        error_taken  <= answer_error;
        select       <= strobe;
      end
    end
  end else begin : direct
    assign read_strobe  = strobe;
    assign answer_taken = answer;
    assign error_taken  = answer_error;
    assign select       = strobe;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_done          <= 1'b0;
      reg_read_data     <= '0;
      reg_address_error <= 1'b0;
    end else begin
      reg_done <= answer_taken;
      if (answer_taken) begin
        logic [31:0] selected;
        selected = '0;
        for (int index = 0; index < COUNT; index++)
          if (select[index]) selected = selected | values[index];
        reg_read_data     <= selected;
        reg_address_error <= error_taken;
      end
    end
  end

endmodule

// Registered register request

/* verilator lint_off DECLFILENAME */
module status_request #(
  parameter int ADDRESS_BITS = 12,
  parameter bit HOLD_WRITE   = 1'b1,
  parameter bit HOLD_ADDRESS = 1'b1,
  /* verilator lint_off UNUSEDPARAM */
  parameter bit KEEP         = 1'b1   // read only by synthesis, in the keep attribute
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    reg_request,
  input  logic                    reg_write,
  input  logic [ADDRESS_BITS-1:0] reg_address,

  output logic                    request,
  output logic                    write,
  output logic [ADDRESS_BITS-1:0] address
);

  // A held field is loaded only with a request, so that synthesis cannot
  // merge it with a copy that follows the bus in every cycle. KEEP = 0 leaves
  // the registers free to merge with equal copies elsewhere.
  (* keep = KEEP *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request <= 1'b0;
      write   <= 1'b0;
      address <= '0;
    end else begin
      request <= reg_request;
      if (reg_request || !HOLD_WRITE)   write   <= reg_write;
      if (reg_request || !HOLD_ADDRESS) address <= reg_address;
    end
  end

endmodule
/* verilator lint_on DECLFILENAME */
