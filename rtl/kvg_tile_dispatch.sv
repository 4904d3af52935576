// ============================================================================
// kvg_tile_dispatch.sv  Tile request check and slice commands
// ============================================================================

module kvg_tile_dispatch (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_enable,

  // tile request port
  input  logic                 tile_req_valid,
  output logic                 tile_req_ready,
  input  logic                 tile_req_kind,
  input  logic [11:0]          tile_req_index,

  // job
  input  logic                 job_start,
  input  logic [16:0]          job_tokens,

  // ring state
  input  logic [1:0][6:0]      position_complete,
  input  logic                 page_start_valid,
  input  logic                 page_start_kind,
  input  logic [2:0]           page_start_position,
  input  logic                 page_start_lap,

  // slice command queue credits
  input  logic [3:0][1:0]      credit_tile,

  // tile command to all four slices
  output logic                 tile_valid,
  output logic                 tile_kind,
  output logic [2:0]           tile_position,
  output logic                 tile_half,
  output logic [4:0]           tile_tokens,
  output logic                 tile_error,
  output logic                 tile_last,

  // status
  output logic                 tiles_done,
  output logic                 served_event,
  output logic                 refused_event,
  output logic                 refused_kind,
  output logic [11:0]          refused_index
);

  // --------------------------------------------------------------------------
  // Job
  // --------------------------------------------------------------------------

  logic        job_open_q;
  logic [11:0] last_index_q;
  logic [4:0]  last_tokens_q;
  logic [15:0] token_last;

  assign token_last = 16'(job_tokens - 17'd1);

  // --------------------------------------------------------------------------
  // Ring labels
  // --------------------------------------------------------------------------

  // A position's lap bit tells the page now issued there from the page
  // seven earlier, the only other page that the position can hold when
  // the next unread tile of its kind is checked.

  logic [1:0][6:0] held_lap_q;

  for (genvar k = 0; k < 2; k++) begin : g_held
    for (genvar p = 0; p < 7; p++) begin : g_position
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          held_lap_q[k][p] <= 1'b0;
        end else if (page_start_valid && page_start_kind == k[0] && page_start_position == 3'(p)) begin
          held_lap_q[k][p] <= page_start_lap;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Holding register
  // --------------------------------------------------------------------------

  logic        ready_q;
  logic        hold_valid_q;
  logic        hold_kind_q;
  logic [11:0] hold_index_q;
  logic        capture;

  assign tile_req_ready = ready_q & port_enable;
  assign capture        = tile_req_valid & tile_req_ready;

  // --------------------------------------------------------------------------
  // Request check
  // --------------------------------------------------------------------------

  // Every test is formed for both kinds from registers and the held kind
  // picks the results at the end. The finished flag and the lead limit of
  // each kind are kept in registers beside its next tile index.

  logic [1:0][12:0]     next_tile_q;
  logic [1:0]           finished_q;
  logic [1:0][11:0]     lead_limit_q;
  logic [1:0][2:0]      read_position_q;
  logic [1:0]           read_lap_q;
  logic [1:0][3:0][2:0] credit_count_q;
  logic [3:0][1:0]      credit_tile_q;

  logic [1:0] in_order;
  logic [1:0] lead_ok;
  logic [1:0] resident_kind;
  logic [1:0] credit_kind;
  logic       own_kind;
  logic       in_job;
  logic       request_ok;
  logic [2:0] own_position;
  logic       resident;
  logic       credit_ok;
  logic       send;
  logic       send_tile;
  logic       send_zero;
  logic       final_tile;
  logic       page_last;

  for (genvar k = 0; k < 2; k++) begin : g_kind
    assign in_order[k]      = ({1'b0, hold_index_q} == next_tile_q[k]);
    assign lead_ok[k]       = finished_q[1 - k] | ({1'b0, hold_index_q[11:1]} < lead_limit_q[1 - k]);
    assign resident_kind[k] = position_complete[k][read_position_q[k]]
                            & (held_lap_q[k][read_position_q[k]] == read_lap_q[k]);
    assign credit_kind[k]   = (credit_count_q[k][0] != 3'd0) & (credit_count_q[k][1] != 3'd0)
                            & (credit_count_q[k][2] != 3'd0) & (credit_count_q[k][3] != 3'd0);
  end

  assign own_kind     = hold_kind_q;
  assign in_job       = (hold_index_q <= last_index_q);
  assign request_ok   = in_order[own_kind] & lead_ok[own_kind] & in_job;
  assign own_position = read_position_q[own_kind];
  assign resident     = resident_kind[own_kind];
  assign credit_ok    = credit_kind[own_kind];

  assign send       = hold_valid_q & job_open_q & credit_ok & (~request_ok | resident);
  assign send_tile  = send & request_ok;
  assign send_zero  = send & ~request_ok;
  assign final_tile = (hold_index_q == last_index_q);
  assign page_last  = hold_index_q[0] | final_tile;

  // --------------------------------------------------------------------------
  // Request and job state
  // --------------------------------------------------------------------------

  // The kind state takes a sent tile one edge later, from the registered
  // command, so the send decision drives only the command and holding
  // registers. The next request is checked two edges after a send at the
  // earliest, when the state is current again.

  logic        served_q;
  logic        served_final_q;
  logic        command_valid_q;
  logic        command_kind_q;
  logic [2:0]  command_position_q;
  logic        command_last_q;
  logic [12:0] following_tile;
  logic [11:0] following_limit;

  assign following_tile  = next_tile_q[command_kind_q] + 13'd1;
  assign following_limit = following_tile[12:1] + 12'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q       <= 1'b0;
      hold_valid_q  <= 1'b0;
      hold_kind_q   <= 1'b0;
      hold_index_q  <= '0;
      job_open_q    <= 1'b0;
      last_index_q  <= '0;
      last_tokens_q <= '0;
      next_tile_q   <= '0;
      finished_q    <= '0;
      lead_limit_q  <= '0;
    end else begin
      ready_q <= ~(capture | (hold_valid_q & ~send));

      if (capture) begin
        hold_valid_q <= 1'b1;
        hold_kind_q  <= tile_req_kind;
        hold_index_q <= tile_req_index;
      end else if (send) begin
        hold_valid_q <= 1'b0;
      end

      if (job_start) begin
        job_open_q    <= 1'b1;
        last_index_q  <= token_last[15:4];
        last_tokens_q <= {1'b0, token_last[3:0]} + 5'd1;
        next_tile_q   <= '0;
        finished_q    <= '0;
        lead_limit_q  <= {2{12'd4}};
      end else if (served_q) begin
        next_tile_q[command_kind_q]  <= following_tile;
        finished_q[command_kind_q]   <= served_final_q;
        lead_limit_q[command_kind_q] <= following_limit;
        if (served_final_q && finished_q[1 - command_kind_q]) begin
          job_open_q <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read position of each kind
  // --------------------------------------------------------------------------

  // Moves to the next page after the page's last tile of the job, so it
  // carries on across jobs in step with the issuer's ring position.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_position_q <= '0;
      read_lap_q      <= '0;
    end else if (command_valid_q && command_last_q) begin
      read_position_q[command_kind_q] <= (command_position_q == 3'd6) ? 3'd0 : command_position_q + 3'd1;
      if (command_position_q == 3'd6) begin
        read_lap_q[command_kind_q] <= ~read_lap_q[command_kind_q];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command queue credits
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_tile_q <= '0;
    end else begin
      credit_tile_q <= credit_tile;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_credit_kind
    for (genvar s = 0; s < 4; s++) begin : g_credit_slice
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          credit_count_q[k][s] <= 3'd4;
        end else begin
          credit_count_q[k][s] <= credit_count_q[k][s]
                                  - 3'(command_valid_q && command_kind_q == k[0])
                                  + 3'(credit_tile_q[s][k]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tile commands
  // --------------------------------------------------------------------------

  logic        command_half_q;
  logic [4:0]  command_tokens_q;
  logic        command_error_q;
  logic [4:0]  send_tokens;

  assign send_tokens = final_tile ? last_tokens_q : 5'd16;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid_q    <= 1'b0;
      command_kind_q     <= 1'b0;
      command_position_q <= '0;
      command_half_q     <= 1'b0;
      command_tokens_q   <= '0;
      command_error_q    <= 1'b0;
      command_last_q     <= 1'b0;
    end else begin
      command_valid_q <= send;
      if (send) begin
        command_kind_q     <= own_kind;
        command_position_q <= send_tile ? own_position : 3'd0;
        command_half_q     <= send_tile & hold_index_q[0];
        command_tokens_q   <= send_tile ? send_tokens : 5'd16;
        command_error_q    <= send_zero;
        command_last_q     <= send_tile & page_last;
      end
    end
  end

  assign tile_valid    = command_valid_q;
  assign tile_kind     = command_kind_q;
  assign tile_position = command_position_q;
  assign tile_half     = command_half_q;
  assign tile_tokens   = command_tokens_q;
  assign tile_error    = command_error_q;
  assign tile_last     = command_last_q;

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic        refused_q;
  logic        refused_kind_q;
  logic [11:0] refused_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served_q        <= 1'b0;
      served_final_q  <= 1'b0;
      refused_q       <= 1'b0;
      refused_kind_q  <= 1'b0;
      refused_index_q <= '0;
    end else begin
      served_q       <= send_tile;
      served_final_q <= send_tile & final_tile;
      refused_q      <= send_zero;
      if (send_zero) begin
        refused_kind_q  <= hold_kind_q;
        refused_index_q <= hold_index_q;
      end
    end
  end

  assign tiles_done    = ~job_open_q;
  assign served_event  = served_q;
  assign refused_event = refused_q;
  assign refused_kind  = refused_kind_q;
  assign refused_index = refused_index_q;

endmodule
