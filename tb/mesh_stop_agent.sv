`timescale 1ns/1ps

module mesh_stop_agent
  import mc_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic         mc_clk,
  input  logic         mc_rst_n,

  output logic         req_valid,
  input  logic [3:0]   req_ready,
  output logic [2:0]   req_opcode,
  output logic [28:0]  req_addr,
  output logic [5:0]   req_source,
  output logic [7:0]   req_tag,

  output logic         wdat_valid,
  input  logic         wdat_ready,
  output logic [255:0] wdat_data,

  input  logic         rdat_valid,
  output logic         rdat_ready,
  input  logic [255:0] rdat_data,
  input  logic [5:0]   rdat_source,
  input  logic [7:0]   rdat_tag,
  input  logic         rdat_beat,
  input  logic [1:0]   rdat_status,

  input  logic         snp_valid,
  output logic         snp_ready,
  input  logic [28:0]  snp_addr,
  input  logic [5:0]   snp_owner,
  input  logic         snp_broadcast
);

  typedef struct packed {
    bit [255:0] data;
    longint     earliest;
    bit         last;
    bit         subchannel;
  } beat_t;

  beat_t       beats[$];
  bit          first_held = 0;
  bit [255:0]  first_data = 0;
  bit [5:0]    first_source = 0;
  bit [7:0]    first_tag = 0;
  bit [1:0]    first_status = 0;
  int          reset_cycles = 0;
  int          open_errors = 0;
  int          wdat_errors = 0;

  // 0 none, 1 main queue, 2 release queue
  int          offered_from = 0;
  int          offered_index = 0;
  request_t    offered;

  function automatic void clear_port();
    beats.delete();
    pending_beats[CHANNEL] = 0;
    first_held = 0;
    slots_reset(CHANNEL);
  endfunction

  function automatic void pick_request(bit [3:0] ready_now);
    offered_from = 0;
    if (chance(req_gap_percent[CHANNEL]))
      return;
    if (rel_queue[CHANNEL].size() > 0 && (ready_now[3] || req_queue[CHANNEL].size() == 0)) begin
      offered_from = 2;
      offered_index = 0;
      offered = rel_queue[CHANNEL][0];
      return;
    end
    if (req_queue[CHANNEL].size() == 0)
      return;
    offered_from = 1;
    offered_index = 0;
    offered = req_queue[CHANNEL][0];
    if (class_skip[CHANNEL] && !ready_now[class_of(offered.opcode)])
      for (int i = 1; i < req_queue[CHANNEL].size() && i < 16; i++)
        if (ready_now[class_of(req_queue[CHANNEL][i].opcode)]) begin
          offered_index = i;
          offered = req_queue[CHANNEL][i];
          break;
        end
  endfunction

  function automatic void accept_request();
    request_t request = offered;
    if (offered_from == 2)
      void'(rel_queue[CHANNEL].pop_front());
    else
      req_queue[CHANNEL].delete(offered_index);
    note($sformatf("accept %s", trace(CHANNEL, request.opcode, request.addr, request.source, request.tag)));
    sb_accept(CHANNEL, request);
    if (carries_line(request.opcode)) begin
      beat_t beat;
      beat.earliest = cycle + 1 + request.beat_delay;
      beat.data = request.data[255:0];
      beat.last = 0;
      beat.subchannel = request.addr[0];
      beats.push_back(beat);
      beat.data = request.data[511:256];
      beat.earliest += request.second_delay;
      beat.last = 1;
      beats.push_back(beat);
      pending_beats[CHANNEL] += 2;
    end
    if (request.opcode == OP_RDO)
      agent_sent_rdo(CHANNEL, request.addr, request.source);
  endfunction

  function automatic void read_beat();
    bit [2:0] opcode;
    bit [28:0] addr;
    bit found;
    if (rdat_beat == 0) begin
      if (first_held)
        fail($sformatf("ch%0d read beat 0 source=%0d tag=%0d while beat 1 of source=%0d tag=%0d is owed",
                       CHANNEL, rdat_source, rdat_tag, first_source, first_tag));
      first_held = 1;
      first_data = rdat_data;
      first_source = rdat_source;
      first_tag = rdat_tag;
      first_status = rdat_status;
      return;
    end
    if (!first_held) begin
      fail($sformatf("ch%0d read beat 1 source=%0d tag=%0d without beat 0", CHANNEL, rdat_source, rdat_tag));
      return;
    end
    first_held = 0;
    if (rdat_source != first_source || rdat_tag != first_tag || rdat_status != first_status)
      fail($sformatf("ch%0d read beats differ: beat 0 source=%0d tag=%0d status=%0d, beat 1 source=%0d tag=%0d status=%0d",
                     CHANNEL, first_source, first_tag, first_status, rdat_source, rdat_tag, rdat_status));
    if (rdat_status == 2'd3)
      fail($sformatf("ch%0d read status 3 source=%0d tag=%0d", CHANNEL, rdat_source, rdat_tag));
    lines_read[CHANNEL]++;
    sb_read_return(CHANNEL, first_source, first_tag, {rdat_data, first_data}, int'(first_status), opcode, addr, found);
    if (found)
      subchannel_lines[CHANNEL][addr[0]]++;
    if (found && opcode == OP_RDO)
      agent_rdo_returned(CHANNEL, addr, first_source, int'(first_status));
  endfunction

  initial begin
    req_valid = 0;
    req_opcode = 0;
    req_addr = 0;
    req_source = 0;
    req_tag = 0;
    wdat_valid = 0;
    wdat_data = 0;
    rdat_ready = 0;
    snp_ready = 0;

    forever begin
      bit [3:0] ready_now;
      bit wdat_offered;
      bit rdat_taken;
      bit snp_taken;

      @(negedge mc_clk);
      reset_cycles = mc_rst_n ? 0 : reset_cycles + 1;
      if (!mc_rst_n)
        clear_port();

      // DRIVE
      ready_now = req_ready;
      pick_request(ready_now);
      req_valid = (offered_from != 0);
      req_opcode = offered_from != 0 ? offered.opcode : 3'($urandom);
      req_addr = offered_from != 0 ? offered.addr : 29'($urandom);
      req_source = offered_from != 0 ? offered.source : 6'($urandom);
      req_tag = offered_from != 0 ? offered.tag : 8'($urandom);

      wdat_offered = beats.size() > 0 && beats[0].earliest <= cycle && !chance(wdat_gap_percent[CHANNEL]);
      wdat_valid = wdat_offered;
      wdat_data = wdat_offered ? beats[0].data : {8{$urandom}};

      rdat_ready = chance(rdat_ready_percent[CHANNEL]);
      snp_ready = chance(snp_ready_percent[CHANNEL]);

      #(quarter_ns);

      // PORT STATE CHECKS
      if (!mc_rst_n) begin
        if (reset_cycles >= 3 && (req_ready != 0 || wdat_ready || rdat_valid || snp_valid))
          fail($sformatf("ch%0d port active in reset: ready=%b wdat_ready=%0d rdat_valid=%0d snp_valid=%0d",
                         CHANNEL, req_ready, wdat_ready, rdat_valid, snp_valid));
        continue;
      end
      if (req_ready != 0 && (!dram_ready[CHANNEL] || dram_self_refresh[CHANNEL] || port_check_closed[CHANNEL])) begin
        open_errors++;
        if (open_errors <= 3)
          fail($sformatf("ch%0d port open (ready=%b) while it must be closed: DRAM ready=%0d, self-refresh=%0d, bench expects closed=%0d",
                         CHANNEL, req_ready, dram_ready[CHANNEL], dram_self_refresh[CHANNEL], port_check_closed[CHANNEL]));
      end
      if (wdat_ready && pending_beats[CHANNEL] == 0) begin
        wdat_errors++;
        if (wdat_errors <= 3)
          fail($sformatf("ch%0d wdat_ready high with no accepted request waiting for beats", CHANNEL));
      end

      // TRANSFERS
      if (verbose)
        note($sformatf("port ch%0d valid=%0d %s ready=%b wdat=%0d/%0d rdat=%0d/%0d beats owed=%0d",
                       CHANNEL, req_valid, op_name(req_opcode), req_ready, wdat_valid, wdat_ready, rdat_valid, rdat_ready,
                       pending_beats[CHANNEL]));
      if (req_valid && req_ready[class_of(req_opcode)])
        accept_request();

      if (wdat_offered && wdat_ready) begin
        if (beats[0].last) begin
          lines_written[CHANNEL]++;
          subchannel_lines[CHANNEL][beats[0].subchannel]++;
        end
        void'(beats.pop_front());
        pending_beats[CHANNEL]--;
      end

      rdat_taken = rdat_valid && rdat_ready;
      if (rdat_taken)
        read_beat();

      snp_taken = snp_valid && snp_ready;
      if ((req_valid && req_ready[class_of(req_opcode)]) || (wdat_offered && wdat_ready) || rdat_taken || snp_taken)
        port_last_active[CHANNEL] = cycle;
      if (snp_taken) begin
        note($sformatf("snoop ch%0d addr=0x%07h owner=%0d broadcast=%0d", CHANNEL, snp_addr, snp_owner, snp_broadcast));
        sb_snoop(CHANNEL, snp_addr, snp_owner, snp_broadcast);
        agent_snoop(CHANNEL, snp_addr, snp_owner, snp_broadcast);
      end
    end
  end

endmodule
