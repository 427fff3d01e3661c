// Window sequencer and memory schedule
//
// The sequencer owns the write window and decides the closes. It keeps a written bit per entry of each
// window, turns the starts and finishes from the ingress into seed reads, seed clears and write-backs
// for all lanes at once, and gives the selector the cycles in which no lane uses its memory. Every lane
// control leaves through two register stages (command, then lane), so the schedule below is computed
// two cycles ahead of the lane ports.
module bsu_sequencer (
  input  logic        clk,
  input  logic        reset_n,

  // from the ingress
  input  logic        r1_valid,
  input  logic        r2_valid,
  input  logic        r2_slot_change,
  input  logic [6:0]  r2_entry,
  output logic        close_now,
  input  logic        r3_accept,
  input  logic        r3_seed_start,
  input  logic        r3_finish,
  input  logic [6:0]  r3_entry,

  // settings
  input  logic [19:0] idle_time,
  input  logic        close_command,

  // lanes
  output logic        lane_seed_load,
  output logic        lane_seed_clear,
  output logic        lane_sram_enable,
  output logic        lane_sram_write,
  output logic [7:0]  lane_sram_address,
  output logic        lane_capture_load,

  // selector
  output logic        select_start,
  output logic        select_window,
  output logic [71:0] select_entries,
  output logic [6:0]  select_count,
  input  logic        read_request,
  input  logic [7:0]  read_address,
  output logic        read_grant,
  output logic        capture_ready,

  // status
  output logic        window,
  output logic        open
);

  // Seven cycles after a close the last write-back of the closed window has been issued, or waits
  // behind a seed read and so still goes ahead of the selector.
  localparam logic [2:0] DRAIN_CYCLES = 3'd7;

  // idle close
  //
  // The run counts empty stage-1 slots, and a close is due on the IDLE-th in a row. We compare the run
  // before this slot with IDLE - 1, which is registered, so no incrementer sits ahead of the compare.
  logic [19:0] idle_run;
  logic [19:0] idle_limit;
  logic        idle_on;
  logic        idle_fired;
  logic        idle_hit;
  logic        idle_hit_next;

  assign idle_hit_next = !r1_valid & idle_on & (idle_run >= idle_limit) & !idle_fired;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle_run <= '0;
      idle_limit <= '0;
      idle_on <= 1'b0;
      idle_fired <= 1'b0;
      idle_hit <= 1'b0;
    end else begin
      if (r1_valid) begin
        idle_run <= '0;
      end else if (idle_run != 20'hFFFFF) begin
        idle_run <= idle_run + 20'd1;
      end
      idle_limit <= idle_time - 20'd1;
      idle_on <= idle_time != 20'd0;
      idle_fired <= !r1_valid & (idle_fired | idle_hit_next);
      idle_hit <= idle_hit_next;
    end
  end

  // close decision
  logic command_close;
  logic open_any;
  logic close_request;

  assign open_any = open | r3_accept;
  assign close_request = (r2_valid & r2_slot_change) | idle_hit | command_close;
  assign close_now = close_request & open_any;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_close <= 1'b0;
      open <= 1'b0;
      window <= 1'b0;
      select_start <= 1'b0;
    end else begin
      command_close <= close_command;
      open <= open_any & !close_now;
      select_start <= close_now;
      if (close_now) begin
        window <= !window;
      end
    end
  end

  // written bits and entry counts
  //
  // The written bit of a start is looked up while the ingress classifies it, one stage ahead of its
  // use. A start in that stage either belongs to the window that a close opens in the same cycle,
  // whose bits are all being cleared, or it cannot meet a start to the same entry in stage 3, since
  // such a start would be a continuation or a forward start.
  logic [1:0][71:0] written;
  logic [1:0][6:0]  entry_count;
  logic [71:0]      lookup_select;
  logic [71:0]      entry_select;
  logic             entry_written;

  always_comb begin
    lookup_select = '0;
    entry_select = '0;
    for (int group = 0; group < 8; group++) begin
      for (int subband = 0; subband < 9; subband++) begin
        lookup_select[9*group + subband] = (r2_entry[6:4] == 3'(group)) & (r2_entry[3:0] == 4'(subband));
        entry_select[9*group + subband] = (r3_entry[6:4] == 3'(group)) & (r3_entry[3:0] == 4'(subband));
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_written <= !close_now & (|(written[window] & lookup_select));
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written <= '0;
      entry_count <= '0;
    end else begin
      if (r3_seed_start) begin
        written[window] <= written[window] | entry_select;
        if (!entry_written) begin
          entry_count[window] <= entry_count[window] + 7'd1;
        end
      end
      if (close_now) begin
        written[!window] <= '0;
        entry_count[!window] <= '0;
      end
    end
  end

  assign select_window = !window;
  assign select_entries = written[!window];
  assign select_count = entry_count[!window];

  // open subband address
  logic [7:0] active_address;

  always_ff @(posedge clk) begin
    if (r3_seed_start) begin
      active_address <= {window, r3_entry};
    end
  end

  // schedule pipeline, stages 4 to 9 of the sample
  logic       seed_read_4;
  logic       seed_read_5;
  logic       seed_read_6;
  logic       seed_read_7;
  logic       seed_clear_4;
  logic       seed_clear_5;
  logic       seed_clear_6;
  logic       seed_clear_7;
  logic [7:0] seed_address_4;
  logic [7:0] seed_address_5;
  logic [7:0] seed_address_6;
  logic       finish_4;
  logic       finish_5;
  logic       finish_6;
  logic       finish_7;
  logic       finish_8;
  logic       finish_9;
  logic [7:0] finish_address_4;
  logic [7:0] finish_address_5;
  logic [7:0] finish_address_6;
  logic [7:0] finish_address_7;
  logic [7:0] finish_address_8;
  logic [7:0] finish_address_9;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seed_read_4 <= 1'b0;
      seed_read_5 <= 1'b0;
      seed_read_6 <= 1'b0;
      seed_read_7 <= 1'b0;
      seed_clear_4 <= 1'b0;
      seed_clear_5 <= 1'b0;
      seed_clear_6 <= 1'b0;
      seed_clear_7 <= 1'b0;
      finish_4 <= 1'b0;
      finish_5 <= 1'b0;
      finish_6 <= 1'b0;
      finish_7 <= 1'b0;
      finish_8 <= 1'b0;
      finish_9 <= 1'b0;
    end else begin
      seed_read_4 <= r3_seed_start & entry_written;
      seed_read_5 <= seed_read_4;
      seed_read_6 <= seed_read_5;
      seed_read_7 <= seed_read_6;
      seed_clear_4 <= r3_seed_start & !entry_written;
      seed_clear_5 <= seed_clear_4;
      seed_clear_6 <= seed_clear_5;
      seed_clear_7 <= seed_clear_6;
      finish_4 <= r3_finish;
      finish_5 <= finish_4;
      finish_6 <= finish_5;
      finish_7 <= finish_6;
      finish_8 <= finish_7;
      finish_9 <= finish_8;
    end
  end

  always_ff @(posedge clk) begin
    seed_address_4 <= {window, r3_entry};
    seed_address_5 <= seed_address_4;
    seed_address_6 <= seed_address_5;
    finish_address_4 <= active_address;
    finish_address_5 <= finish_address_4;
    finish_address_6 <= finish_address_5;
    finish_address_7 <= finish_address_6;
    finish_address_8 <= finish_address_7;
    finish_address_9 <= finish_address_8;
  end

  // memory arbiter: seed read, then write-back, then selector
  //
  // A write-back meets a seed read only when a rejected start ended its subband and an accepted one
  // follows within three samples. Starts that read are at least 12 samples apart, so the write waits
  // one cycle at most and the lane's one-entry buffer is never overwritten first.
  logic       write_pending;
  logic [7:0] write_pending_address;
  logic       issue_write;
  logic [7:0] write_address;
  logic [2:0] drain_count;
  logic       grant_1;
  logic       grant_2;
  logic       grant_3;
  logic       command_enable;
  logic       command_write;
  logic [7:0] command_address;
  logic       command_seed_load;
  logic       command_seed_clear;
  logic       command_capture_load;

  assign issue_write = !seed_read_6 & (write_pending | finish_9);
  assign write_address = write_pending ? write_pending_address : finish_address_9;
  assign read_grant = read_request & !seed_read_6 & !write_pending & !finish_9 & (drain_count == 3'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pending <= 1'b0;
      drain_count <= '0;
      grant_1 <= 1'b0;
      grant_2 <= 1'b0;
      grant_3 <= 1'b0;
      capture_ready <= 1'b0;
    end else begin
      write_pending <= seed_read_6 & (write_pending | finish_9);
      if (close_now) begin
        drain_count <= DRAIN_CYCLES;
      end else if (drain_count != 3'd0) begin
        drain_count <= drain_count - 3'd1;
      end
      grant_1 <= read_grant;
      grant_2 <= grant_1;
      grant_3 <= grant_2;
      capture_ready <= grant_3;
    end
  end

  always_ff @(posedge clk) begin
    if (seed_read_6 && finish_9 && !write_pending) begin
      write_pending_address <= finish_address_9;
    end
  end

  // command and lane registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_enable <= 1'b0;
      command_write <= 1'b0;
      command_seed_load <= 1'b0;
      command_seed_clear <= 1'b0;
      command_capture_load <= 1'b0;
      lane_sram_enable <= 1'b0;
      lane_sram_write <= 1'b0;
      lane_seed_load <= 1'b0;
      lane_seed_clear <= 1'b0;
      lane_capture_load <= 1'b0;
    end else begin
      command_enable <= seed_read_6 | issue_write | read_grant;
      command_write <= issue_write;
      command_seed_load <= seed_read_7;
      command_seed_clear <= seed_clear_7;
      command_capture_load <= grant_1;
      lane_sram_enable <= command_enable;
      lane_sram_write <= command_write;
      lane_seed_load <= command_seed_load;
      lane_seed_clear <= command_seed_clear;
      lane_capture_load <= command_capture_load;
    end
  end

  always_ff @(posedge clk) begin
    if (seed_read_6) begin
      command_address <= seed_address_6;
    end else if (issue_write) begin
      command_address <= write_address;
    end else begin
      command_address <= read_address;
    end
    lane_sram_address <= command_address;
  end

endmodule
