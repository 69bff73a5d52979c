// Picks one DRAM command or park action per cycle for the whole channel.
module txn_handler #(
  parameter int QUEUE_DEPTH  = 4,
  parameter int RETURN_LINES = 16,
  localparam int ENTRIES   = 4 * QUEUE_DEPTH,
  localparam int ENTRY_BITS = (ENTRIES <= 16) ? 4 : (ENTRIES <= 32) ? 5 : 6,
  localparam int SLOT_BITS = (RETURN_LINES <= 4) ? 2 : (RETURN_LINES <= 8) ? 3 :
                             (RETURN_LINES <= 16) ? 4 : (RETURN_LINES <= 32) ? 5 : 6
) (
  input  logic clk,
  input  logic rst_n,

  // queue entries
  input  logic [ENTRIES-1:0]                  entry_valid,
  input  logic [ENTRIES-1:0]                  entry_eligible,
  input  logic [ENTRIES-1:0]                  entry_park,
  input  logic [ENTRIES-1:0]                  entry_read,
  input  logic [ENTRIES-1:0]                  entry_write,
  input  logic [ENTRIES-1:0]                  entry_open,
  input  logic [ENTRIES-1:0]                  entry_hit,
  input  logic [ENTRIES-1:0][28:0]            entry_addr,
  input  logic [ENTRIES-1:0][5:0]             entry_source,
  input  logic [ENTRIES-1:0][5:0]             entry_wslot,
  input  logic [ENTRIES-1:0][QUEUE_DEPTH-1:0] entry_older,
  input  logic [QUEUE_DEPTH-1:0]              write_wanted,

  // return-slot commands, one candidate per subchannel
  input  logic [1:0]                 slot_cmd_valid,
  input  logic [1:0][1:0]            slot_cmd_kind,    // 0 replay, 1 write-back, 2 write after probe
  input  logic [1:0][SLOT_BITS-1:0]  slot_cmd_slot,
  input  logic [1:0][28:0]           slot_cmd_addr,
  input  logic [1:0][5:0]            slot_cmd_wslot,
  input  logic [1:0]                 slot_cmd_open,
  input  logic [1:0]                 slot_cmd_hit,
  input  logic [RETURN_LINES-1:0][28:0] slot_addr,   // every slot
  input  logic [RETURN_LINES-1:0]    slot_write,       // write after probe waits
  input  logic [RETURN_LINES-1:0]    slot_io_write,    // I/O write waits for replay or write
  input  logic [RETURN_LINES-1:0]    slot_open,
  input  logic [RETURN_LINES-1:0]    slot_hit,
  input  logic [1:0]                 slot_free,        // per subchannel
  input  logic [RETURN_LINES-1:0]    slot_wanted,      // a request waits on the slot
  input  logic                       slot_alloc_valid,
  input  logic [SLOT_BITS-1:0]       slot_alloc,
  input  logic                       event_room,

  // bank state, subchannel in the top bit of the index
  input  logic [63:0] row_ok,
  input  logic [63:0] pre_ok,
  input  logic [15:0] act_group_ok,
  input  logic [15:0] rd_group_ok,
  input  logic [15:0] wr_group_ok,
  input  logic [1:0]  rtw_wait,

  // refresh and self-refresh
  input  logic [1:0]      refresh_req,
  input  logic [1:0][3:0] refresh_kind,
  input  logic [1:0]      refresh_hold,
  input  logic [1:0]      act_block,
  input  logic            run,
  input  logic            stall,

  input  logic [3:0] drain_high,
  input  logic [3:0] drain_low,

  // issued command
  output logic                  issue_valid,
  output logic [3:0]            issue_kind,
  output logic [28:0]           issue_addr,
  output logic                  issue_entry_valid,
  output logic [3:0][ENTRY_BITS-1:0] issue_entry,   // equal copies, [0] for the handler
  output logic                  issue_slot_valid,
  output logic [SLOT_BITS-1:0]  issue_slot,
  output logic [5:0]            issue_wslot,
  output logic                  issue_writeback,
  output logic [3:0]            entry_freed,   // per class, from the pick

  output logic [1:0] subch_busy
);

  logic [1:0] issue_class;

  localparam logic [3:0] CMD_ACT   = 4'd0;
  localparam logic [3:0] CMD_RD    = 4'd1;
  localparam logic [3:0] CMD_WR    = 4'd2;
  localparam logic [3:0] CMD_PRE   = 4'd3;
  localparam logic [3:0] CMD_PARK  = 4'd9;

  localparam int QD = QUEUE_DEPTH;

  // INPUT ARRAYS

  logic [28:0]          entry_addr_array   [ENTRIES];
  logic [5:0]           entry_source_array [ENTRIES];
  logic [5:0]           entry_wslot_array  [ENTRIES];
  logic [QD-1:0]        entry_older_array  [ENTRIES];
  logic [1:0]           slot_kind_array    [2];
  logic [SLOT_BITS-1:0] slot_index_array   [2];
  logic [28:0]          slot_addr_array    [2];
  logic [5:0]           slot_wslot_array   [2];
  logic [3:0]           refresh_kind_array [2];
  logic [28:0]          slot_line_array    [RETURN_LINES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_addr_array[i]   = entry_addr[i];
      entry_source_array[i] = entry_source[i];
      entry_wslot_array[i]  = entry_wslot[i];
      entry_older_array[i]  = entry_older[i];
    end
    for (int s = 0; s < 2; s++) begin
      slot_kind_array[s]    = slot_cmd_kind[s];
      slot_index_array[s]   = slot_cmd_slot[s];
      slot_addr_array[s]    = slot_cmd_addr[s];
      slot_wslot_array[s]   = slot_cmd_wslot[s];
      refresh_kind_array[s] = refresh_kind[s];
    end
    for (int t = 0; t < RETURN_LINES; t++)
      slot_line_array[t] = slot_addr[t];
  end

  // CANDIDATE READINESS

  logic [ENTRIES-1:0]      entry_ready;
  logic [3:0]              entry_cmd [ENTRIES];
  logic [1:0]              slot_ready;
  logic [3:0]              slot_cmd [2];
  logic [1:0]              slot_kind_q [2];
  logic [SLOT_BITS-1:0]    slot_index_q [2];
  logic [28:0]             slot_addr_q [2];
  logic [5:0]              slot_wslot_q [2];

  logic [ENTRIES-1:0]      ready_d;
  logic [3:0]              cmd_d [ENTRIES];
  logic [1:0]              slot_ready_d;
  logic [3:0]              slot_cmd_d [2];

  logic        drain;
  logic [3:0]  write_count;
  logic [1:0]  release_waiting;
  logic [1:0]  hold_rtw;
  logic [1:0]  hold_pre;
  logic [1:0]  hold_pre_io;       // held for an I/O write, so I/O requests pass
  logic [1:0]  hold_pre_core;     // held for a core write, ACT too, and waited-on writes pass
  logic [4:0]  hold_pre_bank [2];
  logic [1:0]  hold_rtw_d;
  logic [1:0]  hold_pre_d;
  logic [1:0]  hold_pre_io_d;
  logic [1:0]  hold_pre_core_d;
  logic [4:0]  hold_pre_bank_d [2];

  function automatic logic [3:0] next_command(input logic park, input logic read,
                                              input logic open, input logic hit);
    if (park)
      return CMD_PARK;
    else if (hit)
      return read ? CMD_RD : CMD_WR;
    else if (open)
      return CMD_PRE;
    else
      return CMD_ACT;
  endfunction

  function automatic logic command_legal(input logic [3:0] cmd, input logic [5:0] bank,
                                         input logic blocked_act);
    logic [3:0] group;
    group = {bank[5], bank[2:0]};
    case (cmd)
      CMD_ACT:  return row_ok[bank] && act_group_ok[group] && !blocked_act;
      CMD_RD:   return row_ok[bank] && rd_group_ok[group];
      CMD_WR:   return row_ok[bank] && wr_group_ok[group];
      CMD_PRE:  return pre_ok[bank];
      default:  return 1'b1;
    endcase
  endfunction

  // A release with its data present holds every read of its subchannel, because
  // each read restarts the turnaround that the release needs.
  always_comb begin
    release_waiting = '0;
    for (int i = 3 * QD; i < ENTRIES; i++)
      if (entry_valid[i] && entry_eligible[i])
        release_waiting[entry_addr_array[i][0]] = 1'b1;
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [5:0] bank;
      logic       sc;
      logic       legal;
      logic [1:0] cls;
      logic       core;
      logic       wanted;
      sc   = entry_addr_array[i][0];
      bank = {sc, entry_addr_array[i][12:11], entry_addr_array[i][3:1]};
      cls  = 2'(i / QD);
      cmd_d[i] = next_command(entry_park[i], entry_read[i], entry_open[i], entry_hit[i]);
      legal = command_legal(cmd_d[i], bank, act_block[sc]);
      if (cmd_d[i] == CMD_PARK)
        legal = slot_free[sc];
      if (cmd_d[i] == CMD_RD)
        legal = legal && slot_free[sc];
      if (cmd_d[i] == CMD_WR)
        legal = legal && event_room;

      // keep a waiting write or PREpb from being pushed back
      core = cls == 2'd0 || cls == 2'd2;
      wanted = cls == 2'd2 && write_wanted[i % QD];
      if (cmd_d[i] == CMD_RD && (release_waiting[sc] || (hold_rtw[sc] && core)))
        legal = 1'b0;
      if ((cmd_d[i] == CMD_RD || cmd_d[i] == CMD_WR || (cmd_d[i] == CMD_ACT && hold_pre_core[sc])) &&
          hold_pre[sc] && hold_pre_bank[sc] == bank[4:0] && !(wanted && hold_pre_core[sc]) &&
          (core || (cls == 2'd1 && !hold_pre_io[sc])))
        legal = 1'b0;

      ready_d[i] = entry_valid[i] && entry_eligible[i] && legal && run &&
                   !refresh_hold[sc] && (cls != 2'd2 || drain);
    end

    for (int s = 0; s < 2; s++) begin
      logic [5:0] bank;
      logic       read;
      bank = {1'(s), slot_addr_array[s][12:11], slot_addr_array[s][3:1]};
      read = slot_kind_array[s] == 2'd0;
      slot_cmd_d[s] = next_command(1'b0, read, slot_cmd_open[s], slot_cmd_hit[s]);
      slot_ready_d[s] = slot_cmd_valid[s] && run && !refresh_hold[s] &&
                        command_legal(slot_cmd_d[s], bank, act_block[s]) &&
                        !(slot_cmd_d[s] == CMD_RD && release_waiting[s]) &&
                        (slot_cmd_d[s] != CMD_WR || slot_kind_array[s] != 2'd2 || event_room);
    end
  end

  // BANK AND TURNAROUND HOLDS

  // slots taken by an I/O request
  logic [RETURN_LINES-1:0] slot_io;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_io <= '0;
    else if (slot_alloc_valid)
      slot_io[slot_alloc] <= issue_class == 2'd1;
  end

  // Only one bank is held per subchannel. The steps below run from the lowest class
  // up, so a release's bank takes the hold from an I/O write's, and an I/O write's
  // from a core write's.
  always_comb begin
    hold_rtw_d         = '0;
    hold_pre_d         = '0;
    hold_pre_io_d      = '0;
    hold_pre_core_d    = '0;
    hold_pre_bank_d[0] = '0;
    hold_pre_bank_d[1] = '0;

    // core writes that a request waits on, probe reads included
    for (int i = 3 * QD - 1; i >= 2 * QD; i--) begin
      logic       sc;
      logic [5:0] bank;
      logic       waited;
      sc     = entry_addr_array[i][0];
      bank   = {sc, entry_addr_array[i][12:11], entry_addr_array[i][3:1]};
      waited = drain && write_wanted[i - 2 * QD] && entry_valid[i] && entry_eligible[i] &&
               !entry_park[i];
      if (waited && !entry_read[i] && entry_hit[i] && rtw_wait[sc] && event_room)
        hold_rtw_d[sc] = 1'b1;
      if (waited && !entry_hit[i]) begin
        hold_pre_d[sc]      = 1'b1;
        hold_pre_io_d[sc]   = 1'b1;
        hold_pre_core_d[sc] = 1'b1;
        hold_pre_bank_d[sc] = bank[4:0];
      end
    end

    // waited-on core writes in return slots
    for (int t = RETURN_LINES - 1; t >= 0; t--) begin
      logic       sc;
      logic [5:0] bank;
      sc   = slot_line_array[t][0];
      bank = {sc, slot_line_array[t][12:11], slot_line_array[t][3:1]};
      if (slot_write[t] && !slot_io[t] && slot_wanted[t] && !slot_hit[t]) begin
        hold_pre_d[sc]      = 1'b1;
        hold_pre_io_d[sc]   = 1'b1;
        hold_pre_core_d[sc] = 1'b1;
        hold_pre_bank_d[sc] = bank[4:0];
      end
    end

    // I/O writes, probe reads included
    for (int i = 2 * QD - 1; i >= QD; i--) begin
      logic       sc;
      logic [5:0] bank;
      logic       waiting;
      sc   = entry_addr_array[i][0];
      bank = {sc, entry_addr_array[i][12:11], entry_addr_array[i][3:1]};
      waiting = entry_valid[i] && entry_eligible[i] && entry_write[i] && !entry_park[i];
      if (waiting && !entry_read[i] && entry_hit[i] && rtw_wait[sc])
        hold_rtw_d[sc] = 1'b1;
      if (waiting && entry_open[i] && !entry_hit[i] && !pre_ok[bank]) begin
        hold_pre_d[sc]      = 1'b1;
        hold_pre_io_d[sc]   = 1'b1;
        hold_pre_core_d[sc] = 1'b0;
        hold_pre_bank_d[sc] = bank[4:0];
      end
    end

    // I/O writes and waited-on writes in every return slot, offered or not
    for (int t = RETURN_LINES - 1; t >= 0; t--) begin
      logic       sc;
      logic [5:0] bank;
      sc   = slot_line_array[t][0];
      bank = {sc, slot_line_array[t][12:11], slot_line_array[t][3:1]};
      if (slot_write[t] && (slot_io[t] || slot_wanted[t]) && slot_hit[t] && rtw_wait[sc] && event_room)
        hold_rtw_d[sc] = 1'b1;
      if (slot_io_write[t] && slot_open[t] && !slot_hit[t] && !pre_ok[bank]) begin
        hold_pre_d[sc]      = 1'b1;
        hold_pre_io_d[sc]   = 1'b1;
        hold_pre_core_d[sc] = 1'b0;
        hold_pre_bank_d[sc] = bank[4:0];
      end
    end

    // offered I/O slot commands
    for (int s = 0; s < 2; s++) begin
      logic [5:0] bank;
      logic       io;
      bank = {1'(s), slot_addr_array[s][12:11], slot_addr_array[s][3:1]};
      io   = slot_io[slot_index_array[s]];
      if (slot_cmd_valid[s] && io && slot_cmd_open[s] && !slot_cmd_hit[s] && !pre_ok[bank]) begin
        hold_pre_d[s]      = 1'b1;
        hold_pre_io_d[s]   = 1'b1;
        hold_pre_core_d[s] = 1'b0;
        hold_pre_bank_d[s] = bank[4:0];
      end
    end

    // releases
    for (int i = ENTRIES - 1; i >= 3 * QD; i--) begin
      logic       sc;
      logic [5:0] bank;
      sc   = entry_addr_array[i][0];
      bank = {sc, entry_addr_array[i][12:11], entry_addr_array[i][3:1]};
      if (entry_valid[i] && entry_eligible[i] && entry_open[i] && !entry_hit[i] && !pre_ok[bank]) begin
        hold_pre_d[sc]      = 1'b1;
        hold_pre_io_d[sc]   = 1'b0;
        hold_pre_core_d[sc] = 1'b0;
        hold_pre_bank_d[sc] = bank[4:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_ready      <= '0;
      slot_ready       <= '0;
      hold_rtw         <= '0;
      hold_pre         <= '0;
      hold_pre_io      <= '0;
      hold_pre_core    <= '0;
    end else begin
      entry_ready      <= ready_d;
      slot_ready       <= slot_ready_d;
      hold_rtw         <= hold_rtw_d;
      hold_pre         <= hold_pre_d;
      hold_pre_io      <= hold_pre_io_d;
      hold_pre_core    <= hold_pre_core_d;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++)
      entry_cmd[i] <= cmd_d[i];
    for (int s = 0; s < 2; s++) begin
      slot_cmd[s]      <= slot_cmd_d[s];
      slot_kind_q[s]   <= slot_kind_array[s];
      slot_index_q[s]  <= slot_index_array[s];
      slot_addr_q[s]   <= slot_addr_array[s];
      slot_wslot_q[s]  <= slot_wslot_array[s];
      hold_pre_bank[s] <= hold_pre_bank_d[s];
    end
  end

  // WRITE DRAIN

  always_comb begin
    write_count = '0;
    for (int i = 2 * QD; i < 3 * QD; i++)
      write_count = write_count + 4'(entry_valid[i]);
  end

  // Writes left below the high mark also drain once no read waits, so that none is
  // held for ever.
  logic reads_queued;

  assign reads_queued = |entry_valid[0 +: 2 * QD];

  always_ff @(posedge clk) begin
    if (!rst_n)
      drain <= 1'b0;
    else if (|write_wanted || write_count >= drain_high || (!reads_queued && write_count != 4'd0))
      drain <= 1'b1;
    else if (write_count <= drain_low)
      drain <= 1'b0;
  end

  // I/O ROUND ROBIN

  // The pairwise order is registered, so it follows the last served agent one cycle late.
  logic [5:0]             io_last;
  logic [QD-1:0]          io_before [QD];

  always_ff @(posedge clk) begin
    for (int i = 0; i < QD; i++) begin
      for (int j = 0; j < QD; j++) begin
        logic [5:0] distance_i;
        logic [5:0] distance_j;
        distance_i = entry_source_array[QD + i] - io_last - 6'd1;
        distance_j = entry_source_array[QD + j] - io_last - 6'd1;
        io_before[i][j] <= (i != j) &&
                           (distance_i < distance_j ||
                            (distance_i == distance_j && entry_older_array[QD + j][i]));
      end
    end
  end

  // SELECT

  logic [1:0]  issued_last;
  logic [1:0]  issued_before;
  logic        write_last;
  logic [1:0]  release_last;
  logic [1:0]  subch_blocked;
  logic [1:0]  slot_live;

  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] entry_blocked;
  logic [1:0]         slot_blocked;
  logic [ENTRIES-1:0] win_entry;
  logic [1:0]         win_slot;
  logic [1:0]         win_refresh;
  logic [3:0]         class_any;
  logic [QD-1:0]      class_win [4];

  assign subch_blocked = issued_last | issued_before;

  // RECENT PICKS

  // Readiness trails the bank state by the two picks before this one. A candidate
  // may pass those picks on its subchannel only when neither can touch its timing,
  // which is an ACT or PRE beside a RD or WR of another bank.
  localparam logic [1:0] RECENT_DATA  = 2'd0;
  localparam logic [1:0] RECENT_ACT   = 2'd1;
  localparam logic [1:0] RECENT_PRE   = 2'd2;
  localparam logic [1:0] RECENT_OTHER = 2'd3;

  logic [1:0] recent_kind [2];
  logic [4:0] recent_bank [2];
  logic [1:0] pick_recent_kind;

  function automatic logic passes(input logic sc, input logic [3:0] cmd, input logic [4:0] bank);
    logic ok;
    ok = 1'b1;
    if (issued_last[sc] || issued_before[sc]) begin
      for (int r = 0; r < 2; r++) begin
        logic mine;
        mine = (r == 0) ? issued_last[sc] : issued_before[sc];
        if (mine && (recent_kind[r] == RECENT_OTHER || cmd == CMD_PARK || recent_bank[r] == bank ||
                     (recent_kind[r] == RECENT_DATA && (cmd == CMD_RD || cmd == CMD_WR)) ||
                     (recent_kind[r] == RECENT_ACT && cmd == CMD_ACT)))
          ok = 1'b0;
      end
    end
    return ok;
  endfunction

  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      entry_blocked[i] = !passes(entry_addr_array[i][0], entry_cmd[i],
                                 {entry_addr_array[i][12:11], entry_addr_array[i][3:1]});
    for (int s = 0; s < 2; s++)
      slot_blocked[s] = !passes(1'(s), slot_cmd[s], {slot_addr_q[s][12:11], slot_addr_q[s][3:1]});
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic sc;
      sc = entry_addr_array[i][0];
      live[i] = entry_ready[i] && !entry_blocked[i] && !stall &&
                !((entry_cmd[i] == CMD_RD || entry_cmd[i] == CMD_PARK) && !slot_free[sc]) &&
                !(entry_cmd[i] == CMD_WR && write_last);
    end

    // oldest per queue, I/O in round-robin order
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < QD; i++) begin
        logic beaten;
        beaten = 1'b0;
        for (int j = 0; j < QD; j++) begin
          if (c == 1)
            beaten = beaten || (live[QD + j] && io_before[j][i]);
          else
            beaten = beaten || (live[c * QD + j] && entry_older_array[c * QD + i][j]);
        end
        class_win[c][i] = live[c * QD + i] && !beaten;
      end
      class_any[c] = |live[c * QD +: QD];
    end

    // A write-back readied before a release of its line was written would land
    // after it, so none is taken in the two cycles after a release.
    for (int s = 0; s < 2; s++)
      slot_live[s] = slot_ready[s] && !slot_blocked[s] && !stall &&
                     !(slot_cmd[s] == CMD_WR && write_last) &&
                     !(slot_kind_q[s] == 2'd1 && |release_last);

    win_refresh = '0;
    win_slot    = '0;
    win_entry   = '0;
    for (int s = 0; s < 2; s++)
      win_refresh[s] = refresh_req[s] && !subch_blocked[s] && !stall && !(s == 1 && win_refresh[0]);

    if (win_refresh == 2'b00) begin
      if (class_any[3]) begin
        win_entry[3 * QD +: QD] = class_win[3];
      end else if (|slot_live) begin
        win_slot[0] = slot_live[0];
        win_slot[1] = !slot_live[0];
      end else if (class_any[1]) begin
        win_entry[QD +: QD] = class_win[1];
      end else if (drain && class_any[2]) begin
        win_entry[2 * QD +: QD] = class_win[2];
      end else if (class_any[0]) begin
        win_entry[0 +: QD] = class_win[0];
      end
    end
  end

  // COMMAND MUX

  logic                  pick_valid;
  logic [3:0]            pick_kind;
  logic [28:0]           pick_addr;
  logic [ENTRY_BITS-1:0] pick_entry;
  logic [SLOT_BITS-1:0]  pick_slot;
  logic [5:0]            pick_wslot;
  logic [1:0]            pick_class;

  always_comb begin
    pick_valid = |win_entry || |win_slot || |win_refresh;
    pick_kind  = '0;
    pick_addr  = '0;
    pick_entry = '0;
    pick_slot  = '0;
    pick_wslot = '0;
    pick_class = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (win_entry[i]) begin
        pick_kind  = pick_kind | entry_cmd[i];
        pick_addr  = pick_addr | entry_addr_array[i];
        pick_entry = pick_entry | ENTRY_BITS'(i);
        pick_wslot = pick_wslot | entry_wslot_array[i];
        pick_class = pick_class | 2'(i / QD);
      end
    end
    for (int s = 0; s < 2; s++) begin
      if (win_slot[s]) begin
        pick_kind  = pick_kind | slot_cmd[s];
        pick_addr  = pick_addr | slot_addr_q[s];
        pick_slot  = pick_slot | slot_index_q[s];
        pick_wslot = pick_wslot | slot_wslot_q[s];
      end
      if (win_refresh[s]) begin
        pick_kind = pick_kind | refresh_kind_array[s];
        pick_addr = pick_addr | 29'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid       <= 1'b0;
      issue_entry_valid <= 1'b0;
      issue_slot_valid  <= 1'b0;
      issued_last       <= '0;
      issued_before     <= '0;
      write_last        <= 1'b0;
      release_last      <= '0;
    end else begin
      issue_valid       <= pick_valid;
      issue_entry_valid <= |win_entry;
      issue_slot_valid  <= |win_slot;
      issued_last       <= pick_valid ? (pick_addr[0] ? 2'b10 : 2'b01) : 2'b00;
      issued_before     <= issued_last;
      write_last        <= pick_valid && pick_kind == CMD_WR;
      release_last      <= {release_last[0], class_any[3] && win_refresh == 2'b00};
    end
  end

  always_comb begin
    case (pick_kind)
      CMD_RD, CMD_WR: pick_recent_kind = RECENT_DATA;
      CMD_ACT:        pick_recent_kind = RECENT_ACT;
      CMD_PRE:        pick_recent_kind = RECENT_PRE;
      default:        pick_recent_kind = RECENT_OTHER;
    endcase
  end

  always_ff @(posedge clk) begin
    recent_kind[0] <= pick_recent_kind;
    recent_bank[0] <= {pick_addr[12:11], pick_addr[3:1]};
    recent_kind[1] <= recent_kind[0];
    recent_bank[1] <= recent_bank[0];
  end

  // CREDITS

  // A credit leaves with the pick, one cycle before its entry is cleared, which the
  // boundary and the top take longer than to bring a new request.
  always_comb begin
    entry_freed = '0;
    for (int i = 0; i < ENTRIES; i++)
      if (win_entry[i] && (entry_cmd[i] == CMD_RD || entry_cmd[i] == CMD_WR || entry_cmd[i] == CMD_PARK))
        entry_freed[i / QD] = 1'b1;
  end

  always_ff @(posedge clk) begin
    issue_kind      <= pick_kind;
    issue_addr      <= pick_addr;
    issue_slot      <= pick_slot;
    issue_wslot     <= pick_wslot;
    issue_class     <= pick_class;
    issue_writeback <= (win_slot[0] && slot_kind_q[0] == 2'd1) || (win_slot[1] && slot_kind_q[1] == 2'd1);
  end

  // Each copy of the issued entry selects one group of the queues' entry
  // multiplexers. A single register drove 1,237 loads, through a buffer tree of
  // 500 ps at SS that missed setup into the read path's event flags after
  // routing. The copies are kept apart in synthesis by the keep attribute.
  for (genvar c = 0; c < 4; c++) begin : g_issue_entry
    (* keep *) logic [ENTRY_BITS-1:0] copy;

    always_ff @(posedge clk)
      copy <= pick_entry;

    assign issue_entry[c] = copy;
  end

  // ROUND-ROBIN POINTER

  always_ff @(posedge clk) begin
    if (!rst_n)
      io_last <= 6'd63;
    else if (issue_valid && issue_entry_valid && issue_class == 2'd1 &&
             (issue_kind == CMD_RD || issue_kind == CMD_WR))
      io_last <= entry_source_array[issue_entry[0]];
  end

  // SUBCHANNEL ACTIVITY

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      subch_busy <= '0;
    end else begin
      subch_busy <= '0;
      for (int i = 0; i < ENTRIES; i++)
        if (entry_valid[i])
          subch_busy[entry_addr_array[i][0]] <= 1'b1;
      for (int s = 0; s < 2; s++)
        if (slot_cmd_valid[s])
          subch_busy[s] <= 1'b1;
    end
  end

endmodule
