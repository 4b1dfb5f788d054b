// Link filters of one side

module link_filters
  import abiuret_pkg::*;
#(
  parameter int SIDE_LINKS = LINKS_PER_SIDE
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        settings_rst,     // configuration and host reset of the side only

  // decoders
  input  logic [SIDE_LINKS-1:0]       filter_event,
  output logic [SIDE_LINKS-1:0][15:0] channel_mask,
  output logic [SIDE_LINKS-1:0][6:0]  energy_threshold,

  // local registers, index bit 4 set for the settings at 0x040
  input  logic                        reg_request,
  input  logic                        reg_write,
  input  logic [4:0]                  reg_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                 reg_write_data,   // bits 22:0 are used
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        reg_done,
  output logic [31:0]                 reg_read_data,
  output logic                        reg_address_error
);

  localparam int LINK_BITS    = $clog2(SIDE_LINKS);
  localparam int SETTING_BITS = 23;

  // Take the register request into local registers. The link and data are
  // loaded in every cycle without an open access, or with its answer, and
  // held from the request to its answer, so that synthesis cannot merge them with the copies of the
  // other units of the side. Their enable is then the register open, and not
  // the side's request decode, which reached them through three LUTs.
  logic                    open;
  logic                    request;
  logic                    request_write;
  logic                    request_setting;
  logic [LINK_BITS-1:0]    request_link;
  logic [LINK_BITS-1:0]    copy_link;
  logic [SETTING_BITS-1:0] request_data;

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      open            <= 1'b0;
      request         <= 1'b0;
      request_write   <= 1'b0;
      request_setting <= 1'b0;
      request_link    <= '0;
      copy_link       <= '0;
      request_data    <= '0;
    end else begin
      request <= reg_request;
      if (reg_request)   open <= 1'b1;
      else if (reg_done) open <= 1'b0;
      if (!open || reg_done) begin
        request_write   <= reg_write;
        request_setting <= reg_index[4];
        request_link    <= reg_index[LINK_BITS-1:0];
        copy_link       <= reg_index[LINK_BITS-1:0];
        request_data    <= reg_write_data[SETTING_BITS-1:0];
      end
    end
  end

  // decode the access
  logic                  setting_write;
  logic [SIDE_LINKS-1:0] setting_load;
  logic                  setting_read;
  logic                  answer;
  logic                  answer_error;
  logic                  answer_late;
  logic                  answer_error_late;
  logic [SIDE_LINKS-1:0] written;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      setting_write <= 1'b0;
      setting_load  <= '0;
      setting_read  <= 1'b0;
      answer        <= 1'b0;
      answer_error  <= 1'b0;
      answer_late       <= 1'b0;
      answer_error_late <= 1'b0;
    end else begin
      setting_write <= request && request_write && request_setting;
      for (int link = 0; link < SIDE_LINKS; link++)
        setting_load[link] <= request && request_write && request_setting && request_link == LINK_BITS'(link);
      setting_read  <= answer && !request_write && request_setting && written[request_link];
      answer        <= request;
      answer_error  <= request && request_write && !request_setting;
      answer_late       <= answer;
      answer_error_late <= answer_error;
    end
  end

  // Load the settings that drive the decoders, and a copy in a small RAM for
  // the read-back. The RAM is not reset, so a link reads 0 until its first
  // write since the settings reset. The settings registers keep their values
  // through the word reset, which only stops their load enables, so the
  // settings outlast the controlled start.
  logic [SETTING_BITS-1:0] setting_copy [SIDE_LINKS];
  logic [SETTING_BITS-1:0] copy_data;

  always_ff @(posedge clk or posedge settings_rst) begin
    if (settings_rst) begin
      channel_mask     <= '0;
      energy_threshold <= '0;
      written          <= '0;
    end else begin
      for (int link = 0; link < SIDE_LINKS; link++) begin
        if (setting_load[link]) begin
          channel_mask[link]     <= request_data[15:0];
          energy_threshold[link] <= request_data[22:16];
          written[link]          <= 1'b1;
        end
      end
    end
  end

  // Address the RAM from a link copy of its own, because the decode's load
  // enables gave the link register a fanout of 50 and a long route.
  always_ff @(posedge clk) begin
    if (setting_write) setting_copy[copy_link] <= request_data;
  end

  assign copy_data = setting_copy[copy_link];

  // Register the drops where they arrive and once more, so that a read,
  // whose visit follows the registered request, still counts exactly the
  // drops before its request
  logic [SIDE_LINKS-1:0] drop_early;
  logic [SIDE_LINKS-1:0] drop;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      drop_early <= '0;
      drop       <= '0;
    end else begin
      drop_early <= filter_event;
      drop       <= drop_early;
    end
  end

  // Choose the next visit of the adder. A request takes the visit from its
  // registered copy, one cycle after it arrives, because the side's request
  // decode reached the visit registers through seven LUTs and long routes.
  // Only a counter read visits a link then. The scan waits one cycle per
  // request, so a link is visited every 16 cycles plus one per request, and
  // two bits of pending count hold its drops.
  logic [LINK_BITS-1:0]  scan;
  logic                  counter_read;
  logic                  visit_next;
  logic [LINK_BITS-1:0]  link_next;
  logic [SIDE_LINKS-1:0] visit_select;
  logic [LINK_BITS-1:0]  visit_link;
  logic                  visit_valid;
  logic                  visit_read;

  assign counter_read = request && !request_write && !request_setting;
  assign visit_next   = !request || counter_read;
  assign link_next    = request ? request_link : scan;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scan         <= '0;
      visit_select <= '0;
      visit_link   <= '0;
      visit_valid  <= 1'b0;
      visit_read   <= 1'b0;
    end else begin
      if (!request) scan <= scan + 1'b1;
      for (int link = 0; link < SIDE_LINKS; link++)
        visit_select[link] <= visit_next && link_next == LINK_BITS'(link);
      visit_link  <= link_next;
      visit_valid <= visit_next;
      visit_read  <= counter_read;
    end
  end

  // Count the latest drops of each link until its visit. A drop in the
  // visit's own cycle stays pending for the next one.
  logic [SIDE_LINKS-1:0][1:0] pending;
  logic [1:0]                 pending_selected;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) pending <= '0;
    else
      for (int link = 0; link < SIDE_LINKS; link++)
        pending[link] <= (visit_select[link] ? 2'd0 : pending[link]) + 2'(drop[link]);
  end

  always_comb begin
    pending_selected = '0;
    for (int link = 0; link < SIDE_LINKS; link++)
      pending_selected |= visit_select[link] ? pending[link] : 2'd0;
  end

  // Keep each counter in a small RAM with a sticky saturation bit and a
  // stored bit. A counter counts as 0 while its stored bit is clear, so a
  // read writes nothing of its own. The RAM is not reset, so every link
  // counts as 0 until the first scan after reset has passed it.
  logic [33:0]          counter [SIDE_LINKS];
  logic [33:0]          entry;
  logic [32:0]          base;
  logic [2:0]           amount;
  logic [LINK_BITS-1:0] update_link;
  logic                 update_valid;
  logic                 update_read;
  logic                 update_zero;
  logic                 fresh;
  logic                 same_link;
  logic                 base_zero;

  assign entry = counter[visit_link];

  // Forward the update of the visit before when both visit one link, because
  // its RAM write lands a cycle after this read. The amount then carries its
  // drops, and a base that it took as 0 or cleared by a read stays 0.
  assign same_link = visit_valid && update_valid && visit_link == update_link;
  assign base_zero = !visit_valid || (fresh && (!visit_read || visit_link >= scan)) || !entry[33]
                     || (same_link && (update_zero || update_read));

  // Clear the base with the flip-flops' own synchronous reset, which is why
  // it has no reset of its own. A base of 0 is forced in every cycle of the
  // reset and in the first cycle after it.
  always_ff @(posedge clk) begin
    base <= base_zero ? 33'd0 : entry[32:0];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      amount       <= '0;
      update_link  <= '0;
      update_valid <= 1'b0;
      update_read  <= 1'b0;
      update_zero  <= 1'b0;
      fresh        <= 1'b1;
    end else begin
      amount       <= 3'(pending_selected) + (same_link && !update_read ? amount : 3'd0);
      update_link  <= visit_link;
      update_valid <= visit_valid;
      update_read  <= visit_read;
      update_zero  <= base_zero;
      if (visit_valid && !visit_read && visit_link == LINK_BITS'(SIDE_LINKS - 1)) fresh <= 1'b0;
    end
  end

  // add the drops
  logic [32:0] sum;
  logic        saturated;

  assign sum       = {1'b0, base[31:0]} + 33'(amount);
  assign saturated = base[32] || sum[32];

  always_ff @(posedge clk) begin
    if (update_valid) counter[update_link] <= {!update_read, saturated, sum[31:0]};
  end

  // Answer three cycles after the request is taken. A request other than a
  // counter read visits no link, so its base and the sum are 0.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_done          <= 1'b0;
      reg_address_error <= 1'b0;
    end else begin
      reg_done          <= answer_late;
      reg_address_error <= answer_error_late;
    end
  end

  // Saturate the answer with the flip-flops' own synchronous set, which is
  // why the read data has no reset. The data is 0 outside an answer, so the
  // side can OR it with the FIFO peaks' data.
  logic answer_saturated;
  assign answer_saturated = answer_late && saturated;

  always_ff @(posedge clk) begin
    if (answer_saturated) reg_read_data <= 32'hFFFF_FFFF;
    else                  reg_read_data <= answer_late ? (setting_read ? 32'(copy_data) : 32'd0) | sum[31:0] : 32'd0;
  end

`ifndef SYNTHESIS
  // stop when a pending count would pass 3 drops
  always @(posedge clk) begin
    for (int link = 0; link < SIDE_LINKS; link++)
      if (!rst && !visit_select[link] && pending[link] == 2'd3 && drop[link])
        $fatal(1, "link_filters: pending count of link %0d overflows", link);
  end

  // Stop when the request fields move while an access is open; the held
  // copies stand for the request until its answer
  logic [37:0] open_fields;
  always @(posedge clk) begin
    if (reg_request) open_fields <= {reg_write, reg_index, reg_write_data};
    else if (!rst && open && !reg_done && open_fields != {reg_write, reg_index, reg_write_data})
      $fatal(1, "link_filters: request fields changed before the answer");
  end

  // stop on a request before the one ahead of it is answered
  logic [1:0] open_cycles;
  always @(posedge clk) begin
    if (rst) open_cycles <= '0;
    else if (reg_request && open_cycles != 0)
      $fatal(1, "link_filters: request before the previous one is answered");
    else if (reg_request) open_cycles <= 2'd3;
    else if (open_cycles != 0) open_cycles <= open_cycles - 1'b1;
  end
`endif

endmodule
