// Register port split between two units

module register_split #(
  parameter bit REGISTER_REQUEST = 1'b0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [11:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_done,
  output logic [31:0] reg_read_data,
  output logic        reg_address_error,

  output logic [1:0]        unit_request,
  output logic              unit_write,
  output logic [11:0]       unit_address,
  output logic [31:0]       unit_write_data,
  input  logic [1:0]        unit_done,
  input  logic [1:0][31:0]  unit_read_data,
  input  logic [1:0]        unit_address_error
);

  // Register the request where the units sit when it comes from far away,
  // which adds one cycle to every access.
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_write_data;

  if (REGISTER_REQUEST) begin : registered
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        request            <= 1'b0;
        request_write      <= 1'b0;
        request_address    <= '0;
        request_write_data <= '0;
      end else begin
        request            <= reg_request;
        request_write      <= reg_write;
        request_address    <= reg_address;
        request_write_data <= reg_write_data;
      end
    end
  end else begin : direct
    assign request            = reg_request;
    assign request_write      = reg_write;
    assign request_address    = reg_address;
    assign request_write_data = reg_write_data;
  end

  // address bit 11 picks the unit, which sees the rest of the address
  assign unit_request[0] = request && !request_address[11];
  assign unit_request[1] = request &&  request_address[11];
  assign unit_write      = request_write;
  assign unit_address    = {1'b0, request_address[10:0]};
  assign unit_write_data = request_write_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_done          <= 1'b0;
      reg_read_data     <= '0;
      reg_address_error <= 1'b0;
    end else begin
      reg_done          <= |unit_done;
      reg_read_data     <= unit_done[1] ? unit_read_data[1] : unit_read_data[0];
      reg_address_error <= unit_done[1] ? unit_address_error[1] : unit_address_error[0];
    end
  end

endmodule
