// Ownership cache of one channel with its lookup pipeline and update engine.
module own_cache #(
  parameter int UPDATE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // LOOKUP FROM PORT REGISTER
  input  logic        lookup_valid,
  input  logic        lookup_release,
  input  logic [28:0] lookup_addr,

  // UPDATE EVENTS
  input  logic        event_valid,
  input  logic        event_optional,
  input  logic        event_owned,
  input  logic [5:0]  event_owner,
  input  logic [28:0] event_addr,
  output logic        update_taken,
  output logic        update_dropped,
  output logic        update_room,

  // PARTITION
  output logic        own_valid,
  output logic [1:0]  own_state,
  output logic [5:0]  own_owner,

  // CHANNEL STATE
  output logic        sweep_done,
  output logic        idle,
  output logic        quiet
);

  // A way is {valid, owned, owner[5:0], tag[20:0], 3 spare bits}, way 0 in bits 31:0.
  localparam int VALID_BIT = 31;
  localparam int OWNED_BIT = 30;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_MODIFY,
    ENGINE_WRITE
  } engine_state_t;

  // INIT SWEEP
  logic [8:0] sweep_count;

  assign sweep_done = sweep_count[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
    end else if (!sweep_done) begin
      sweep_count <= sweep_count + 9'd1;
    end
  end

  // UPDATE QUEUE
  // Entry 0 is the oldest, so a higher index is a newer update.
  logic [28:0] queue_addr     [UPDATE_DEPTH];
  logic        queue_owned    [UPDATE_DEPTH];
  logic [5:0]  queue_owner    [UPDATE_DEPTH];
  logic        queue_optional [UPDATE_DEPTH];
  logic [3:0]  queue_count;
  logic [3:0]  required_count;   // entries that may not be dropped
  logic [3:0]  fill_index;
  logic        queue_pop;
  logic        queue_push;

  engine_state_t engine_state;

  // An optional install is dropped once the queue is half full. The cache stays
  // correct without it, because a line that misses is decided from DRAM.
  assign fill_index     = queue_count - 4'(queue_pop);
  assign update_dropped = event_valid & event_optional & (fill_index >= 4'(UPDATE_DEPTH / 2));
  assign queue_push     = event_valid & ~update_dropped;
  assign update_taken   = queue_pop;
  assign update_room    = (required_count < 4'(UPDATE_DEPTH / 2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count    <= '0;
      required_count <= '0;
    end else begin
      queue_count    <= fill_index + 4'(queue_push);
      required_count <= required_count - 4'(queue_pop && !queue_optional[0])
                      + 4'(queue_push && !event_optional);
    end
  end

  for (genvar i = 0; i < UPDATE_DEPTH; i++) begin : g_queue
    logic [28:0] above_addr;
    logic        above_owned;
    logic [5:0]  above_owner;
    logic        above_optional;

    if (i < UPDATE_DEPTH - 1) begin : g_above
      assign above_addr     = queue_addr[i + 1];
      assign above_owned    = queue_owned[i + 1];
      assign above_owner    = queue_owner[i + 1];
      assign above_optional = queue_optional[i + 1];
    end else begin : g_top
      assign above_addr     = '0;
      assign above_owned    = 1'b0;
      assign above_owner    = '0;
      assign above_optional = 1'b0;
    end

    always_ff @(posedge clk) begin
      if (queue_push && (fill_index == 4'(i))) begin
        queue_addr[i]     <= event_addr;
        queue_owned[i]    <= event_owned;
        queue_owner[i]    <= event_owner;
        queue_optional[i] <= event_optional;
      end else if (queue_pop) begin
        queue_addr[i]     <= above_addr;
        queue_owned[i]    <= above_owned;
        queue_owner[i]    <= above_owner;
        queue_optional[i] <= above_optional;
      end
    end
  end

  // SRAM PORT
  // Order of use: init sweep, lookups, then the update engine in the cycles left over.
  logic        lookup_read;
  logic        engine_read;
  logic        engine_write;
  logic [28:0] engine_addr;
  logic        engine_owned;
  logic [5:0]  engine_owner;
  logic        engine_way;
  logic [63:0] engine_word;
  logic [63:0] ram_read;

  assign lookup_read  = lookup_valid & ~lookup_release;
  assign engine_read  = (engine_state == ENGINE_READ) & ~lookup_read;
  assign engine_write = (engine_state == ENGINE_WRITE) & ~lookup_read;

  sram_256x64 u_ram (
    .clk          (clk),
    .chip_enable  (~sweep_done | lookup_read | engine_read | engine_write),
    .write_enable (~sweep_done | engine_write),
    .address      (~sweep_done ? sweep_count[7:0] : (lookup_read ? lookup_addr[7:0] : engine_addr[7:0])),
    .write_data   (sweep_done ? engine_word : 64'd0),
    .read_data    (ram_read)
  );

  // LRU BITS
  // Each bit names the way to replace next in its set. A lookup's hit counts in
  // the cycle its read data returns, and an engine write to the same set in that
  // cycle is the more recent use.
  logic [255:0] lru;
  logic         s2_valid;
  logic         s2_read;
  logic [28:0]  s2_addr;
  logic         s2_hit;
  logic         s2_replace;      // the way that the hit leaves to be replaced
  logic         s3_valid;
  logic         s3_read;
  logic         s3_hit;
  logic         engine_lru;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lru <= '0;
    end else begin
      if (s2_hit) begin
        lru[s2_addr[7:0]] <= s2_replace;
      end
      if (engine_write) begin
        lru[engine_addr[7:0]] <= ~engine_way;
      end
    end
  end

  // The engine's choice also sees a hit to its set that is not yet in the bits.
  assign engine_lru = (s2_hit && s2_addr[7:0] == engine_addr[7:0]) ? s2_replace : lru[engine_addr[7:0]];

  // Replace the matching way, else an invalid way, else the LRU way.
  function automatic logic pick_victim(input logic [31:0] way0, input logic [31:0] way1,
                                       input logic [20:0] tag, input logic lru_way);
    if (way0[VALID_BIT] && way0[23:3] == tag)
      return 1'b0;
    if (way1[VALID_BIT] && way1[23:3] == tag)
      return 1'b1;
    if (!way0[VALID_BIT])
      return 1'b0;
    if (!way1[VALID_BIT])
      return 1'b1;
    return lru_way;
  endfunction

  // SET BUFFER
  // Keeps, for the sets read or written last, the way an update would replace and
  // the way it keeps, so that most updates write the SRAM without reading it first.
  // The SRAM is written only by the engine, which refreshes its entry, so a valid
  // entry always matches the SRAM. The spare bits of a way are always zero.
  localparam int BUFFER_SETS = 32;
  localparam int INDEX_BITS  = $clog2(BUFFER_SETS);

  logic                    buffer_valid [BUFFER_SETS];
  logic [7-INDEX_BITS:0]   buffer_high  [BUFFER_SETS];   // set bits above the index
  logic                    buffer_way   [BUFFER_SETS];   // way to replace
  logic [28:0]             buffer_kept  [BUFFER_SETS];   // the other way, spare bits dropped

  logic                    same_index;
  logic                    fill_valid;
  logic [7:0]              fill_set;
  logic                    fill_way;
  logic [28:0]             fill_kept;
  logic                    drop_valid;
  logic [28:0]             written_kept;

  // The buffer takes one set per cycle, a lookup's before the engine's, and an engine
  // write that is not taken clears its entry instead. An engine write to the set of
  // the lookup in the same cycle wins, since the lookup read the set before the write.
  assign written_kept = engine_way ? engine_word[63:35] : engine_word[31:3];
  assign same_index   = s2_addr[INDEX_BITS-1:0] == engine_addr[INDEX_BITS-1:0];
  assign drop_valid   = engine_write & s2_read & ~same_index;

  // After a hit the buffer names the other way, since an update of the hit line
  // itself finds that line in the kept way and reads the set first.
  always_comb begin
    logic victim;
    victim     = s2_hit ? s2_replace
                        : pick_victim(ram_read[31:0], ram_read[63:32], s2_addr[28:8], lru[s2_addr[7:0]]);
    fill_valid = s2_read;
    fill_set   = s2_addr[7:0];
    fill_way   = victim;
    fill_kept  = victim ? ram_read[31:3] : ram_read[63:35];
    if (engine_write && (!s2_read || same_index)) begin
      fill_valid = 1'b1;
      fill_set   = engine_addr[7:0];
      fill_way   = ~engine_way;
      fill_kept  = written_kept;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFER_SETS; b++) begin
      if (!rst_n) begin
        buffer_valid[b] <= 1'b0;
      end else if (fill_valid && fill_set[INDEX_BITS-1:0] == INDEX_BITS'(b)) begin
        buffer_valid[b] <= 1'b1;
      end else if (drop_valid && engine_addr[INDEX_BITS-1:0] == INDEX_BITS'(b)) begin
        buffer_valid[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFER_SETS; b++) begin
      if (fill_valid && fill_set[INDEX_BITS-1:0] == INDEX_BITS'(b)) begin
        buffer_high[b] <= fill_set[7:INDEX_BITS];
        buffer_way[b]  <= fill_way;
        buffer_kept[b] <= fill_kept;
      end
    end
  end

  // UPDATE ENGINE
  // An update whose set is in the buffer goes straight to its write, and the next
  // update is taken in the cycle of a write, so the engine can write every cycle
  // that the lookups leave free.
  logic [28:0] head_addr;
  logic [INDEX_BITS-1:0] head_index;
  logic        head_found;
  logic        head_way;
  logic [28:0] head_kept;
  logic        head_direct;
  logic [31:0] head_new;
  logic [31:0] old_way0;
  logic [31:0] old_way1;
  logic [31:0] new_way;
  logic        victim;

  assign head_addr  = queue_addr[0];
  assign head_index = head_addr[INDEX_BITS-1:0];

  // The write of this cycle is not in the buffer yet, so it is taken from the engine.
  always_comb begin
    if (engine_write && engine_addr[7:0] == head_addr[7:0]) begin
      head_found = 1'b1;
      head_way   = ~engine_way;
      head_kept  = written_kept;
    end else begin
      head_found = buffer_valid[head_index] && buffer_high[head_index] == head_addr[7:INDEX_BITS];
      head_way   = buffer_way[head_index];
      head_kept  = buffer_kept[head_index];
    end
  end

  // A kept way that holds the line itself needs the read, to avoid a second copy.
  assign head_direct = head_found & ~(head_kept[28] & (head_kept[20:0] == head_addr[28:8]));
  assign head_new    = {1'b1, queue_owned[0], queue_owner[0], head_addr[28:8], 3'b000};

  assign queue_pop = sweep_done & (queue_count != 4'd0) &
                     ((engine_state == ENGINE_IDLE) | engine_write);

  assign old_way0 = ram_read[31:0];
  assign old_way1 = ram_read[63:32];
  assign new_way  = {1'b1, engine_owned, engine_owner, engine_addr[28:8], 3'b000};
  assign victim   = pick_victim(old_way0, old_way1, engine_addr[28:8], engine_lru);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (queue_pop) begin
            engine_state <= head_direct ? ENGINE_WRITE : ENGINE_READ;
          end
        end
        ENGINE_READ: begin
          if (engine_read) begin
            engine_state <= ENGINE_MODIFY;
          end
        end
        ENGINE_MODIFY: begin
          engine_state <= ENGINE_WRITE;
        end
        default: begin
          if (queue_pop) begin
            engine_state <= head_direct ? ENGINE_WRITE : ENGINE_READ;
          end else if (engine_write) begin
            engine_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      engine_addr  <= head_addr;
      engine_owned <= queue_owned[0];
      engine_owner <= queue_owner[0];
    end
    if (queue_pop && head_direct) begin
      engine_way  <= head_way;
      engine_word <= head_way ? {head_new, head_kept, 3'b000} : {head_kept, 3'b000, head_new};
    end else if (engine_state == ENGINE_MODIFY) begin
      engine_way  <= victim;
      engine_word <= victim ? {new_way, old_way0} : {old_way1, new_way};
    end
  end

  // LOOKUP PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      own_valid <= 1'b0;
    end else begin
      s2_valid <= lookup_valid;
      s3_valid <= s2_valid;
      own_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_read <= lookup_read;
    s2_addr <= lookup_addr;
  end

  // TAG COMPARE
  logic hit0;
  logic hit1;
  logic s3_owned;
  logic [5:0] s3_owner;

  assign hit0       = old_way0[VALID_BIT] & (old_way0[23:3] == s2_addr[28:8]);
  assign hit1       = old_way1[VALID_BIT] & (old_way1[23:3] == s2_addr[28:8]);
  assign s2_hit     = s2_valid & s2_read & (hit0 | hit1);
  assign s2_replace = hit0;

  always_ff @(posedge clk) begin
    s3_read  <= s2_read;
    s3_hit   <= hit0 | hit1;
    s3_owned <= hit0 ? old_way0[OWNED_BIT] : old_way1[OWNED_BIT];
    s3_owner <= hit0 ? old_way0[29:24] : old_way1[29:24];
  end

  // BYPASS
  // Updates not yet written decide the result, the newest first: the event register,
  // then the queue from its tail, then the engine.
  logic       bypass_hit;
  logic       bypass_owned;
  logic [5:0] bypass_owner;
  logic       s3_bypass_hit;
  logic       s3_bypass_owned;
  logic [5:0] s3_bypass_owner;

  always_comb begin
    bypass_hit   = (engine_state != ENGINE_IDLE) & (engine_addr == s2_addr);
    bypass_owned = engine_owned;
    bypass_owner = engine_owner;
    for (int i = 0; i < UPDATE_DEPTH; i++) begin
      if ((4'(i) < queue_count) && (queue_addr[i] == s2_addr)) begin
        bypass_hit   = 1'b1;
        bypass_owned = queue_owned[i];
        bypass_owner = queue_owner[i];
      end
    end
    if (event_valid && (event_addr == s2_addr)) begin
      bypass_hit   = 1'b1;
      bypass_owned = event_owned;
      bypass_owner = event_owner;
    end
  end

  always_ff @(posedge clk) begin
    s3_bypass_hit   <= bypass_hit;
    s3_bypass_owned <= bypass_owned;
    s3_bypass_owner <= bypass_owner;
  end

  // RESULT
  // Releases get a miss without a read.
  always_ff @(posedge clk) begin
    if (!s3_read) begin
      own_state <= 2'd0;
      own_owner <= '0;
    end else if (s3_bypass_hit) begin
      own_state <= s3_bypass_owned ? 2'd2 : 2'd1;
      own_owner <= s3_bypass_owned ? s3_bypass_owner : 6'd0;
    end else if (s3_hit) begin
      own_state <= s3_owned ? 2'd2 : 2'd1;
      own_owner <= s3_owned ? s3_owner : 6'd0;
    end else begin
      own_state <= 2'd0;
      own_owner <= '0;
    end
  end

  // CHANNEL STATE
  assign quiet = ~s2_valid & ~s3_valid & ~own_valid;
  assign idle  = quiet & (queue_count == 4'd0) & (engine_state == ENGINE_IDLE);

endmodule
