// Chamaeleon-IWF reference model

package iwf_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Line format
  localparam int ROW_WORDS = 239;
  localparam int FRAME_WORDS = 956;
  localparam int ROW_PAYLOAD_WORDS = 238;
  localparam int SUBSLOTS = 476;
  localparam int MAP_ROWS = 119;
  localparam int SUBSLOT_CHUNKS = 32;
  localparam int CN_SERVICES = 48;
  localparam logic [47:0] FAS = 48'hF6F6F6282828;
  localparam int MISS_LIMIT = 5;

  // Containers
  localparam int CONTAINER_BYTES = 192;
  localparam int HEADER_BYTES = 8;
  localparam int PAYLOAD_BYTES = 184;
  localparam int CONTAINER_BITS = CONTAINER_BYTES * 8;

  // Sizes
  localparam int CHANNELS = 4;
  localparam int MAX_SERVICES = 64;
  localparam int STORE_WORDS = 1024;

  // Register ring
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int TOP_NODE = 4;

  // Partition registers
  localparam int MAP_ROW = 'h0000;
  localparam int MAP_FILL = 'h0080;
  localparam int COMMIT = 'h0081;
  localparam int LINE_STATUS = 'h0082;
  localparam int CN_ERRORS = 'h0083;
  localparam int LINE_DROPS = 'h0084;
  localparam int LOF_COUNT = 'h0085;
  localparam int SVC_CFG = 'h0100;
  localparam int SVC_SLOTS = 'h0140;
  localparam int SVC_CN = 'h0180;
  localparam int STORE_CFG = 'h0400;
  localparam int STORE_FILL = 'h0440;
  localparam int LOOP_SCALE = 'h0480;
  localparam int LOOP_TARGET = 'h0481;
  localparam int LOSS_COUNT = 'h0482;
  localparam int DUE_DROPS = 'h0483;
  localparam int CONTAINERS = 'h0484;

  // Top registers
  localparam int TOP_ID = 'h0000;
  localparam int TOP_SCRATCH = 'h0001;
  localparam int TOP_REF_TIME = 'h0002;
  localparam int TOP_OSU_COUNT = 'h0003;
  localparam logic [31:0] ID_VALUE = 32'h49574631;

  typedef struct {
    int multiframe;
    int unsigned index;
  } boundary_t;

  typedef struct {
    int multiframe;
    int service;
    int value;
  } event_t;

  // Controls of the stall bench's merge, which sets `stall_merge` when it stands in for the real one.
  // The merge holds ready low on a channel from the first beat of `hold_service` on, while `hold_armed` is 1,
  // and reports the hold in `holding`.
  bit stall_merge = 1'b0;
  bit hold_armed [4] = '{4{1'b0}};
  int hold_service [4] = '{4{-1}};
  bit holding [4] = '{4{1'b0}};

  // Count failures and print them; Verilator stops at the first $error, so the bench raises one only at the end
  int failures;

  function automatic void fail(string message);
    failures++;
    $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  // Hash
  function automatic int unsigned mix(int unsigned value);
    value ^= value >> 16;
    value *= 32'h7feb352d;
    value ^= value >> 15;
    value *= 32'h846ca68b;
    value ^= value >> 16;
    return value;
  endfunction

  // Byte `index` of the client carried by (channel, service)
  function automatic logic [7:0] client_byte(int unsigned seed, int channel, int service, int unsigned index);
    int unsigned word;
    word = mix(seed ^ mix((channel << 30) ^ (service << 24) ^ (index >> 2)));
    return word[31 - 8 * (index % 4) -: 8];
  endfunction

  // Distribution step of one chunk
  function automatic int chunk_bytes(inout int accumulator, input int cn, input int chunks);
    int total;
    total = accumulator + cn;
    accumulator = total % chunks;
    return total / chunks;
  endfunction

  // CRC-8, polynomial 0x07, initial 0, most significant bit first
  function automatic logic [7:0] crc8(logic [55:0] message);
    logic [7:0] crc;
    logic feedback;
    crc = '0;
    for (int i = 55; i >= 0; i--) begin
      feedback = crc[7] ^ message[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc ^= 8'h07;
      end
    end
    return crc;
  endfunction

  // Correct a partition's CRC for the channel bits set by the merge
  function automatic logic [7:0] merge_crc(logic [7:0] crc, int channel);
    logic [55:0] channel_bits;
    channel_bits = '0;
    channel_bits[55:54] = channel[1:0];
    return crc ^ crc8(channel_bits);
  endfunction

  // Header as the partition forms it, channel bits 0
  function automatic logic [63:0] partition_header(int service, int count, int number, logic [31:0] stamp);
    logic [55:0] message;
    message = {2'b00, service[5:0], count[7:0], number[7:0], stamp};
    return {message, crc8(message)};
  endfunction

  // Header as it leaves the merge
  function automatic logic [63:0] output_header(int channel, int service, int count, int number, logic [31:0] stamp);
    logic [63:0] header;
    header = partition_header(service, count, number, stamp);
    header[63:62] = channel[1:0];
    header[7:0] = merge_crc(header[7:0], channel);
    return header;
  endfunction

  // Reset values
  function automatic int loop_scale_reset(int services);
    longint numerator;
    longint denominator;
    numerator = (longint'(1) << 24) * services * 850;
    denominator = 3824 * 1475;
    return int'((2 * numerator + denominator) / (2 * denominator));
  endfunction

  function automatic int region_reset(int services);
    return (STORE_WORDS / services) / 4 * 4;
  endfunction

  function automatic logic [31:0] store_cfg_word(bit enable, int base, int size);
    logic [31:0] word;
    word = '0;
    word[31] = enable;
    word[26:16] = size[10:0];
    word[9:0] = base[9:0];
    return word;
  endfunction

  function automatic logic [31:0] svc_cfg_word(bit enable, bit cn_fixed, int cn_value);
    return {enable, cn_fixed, 14'b0, cn_value[15:0]};
  endfunction

  function automatic logic [31:0] map_fill_word(bit used, int first, int count, int first_row, int last_row);
    logic [31:0] word;
    word = '0;
    word[31] = used;
    word[29:24] = first[5:0];
    word[21:16] = count[5:0];
    word[14:8] = first_row[6:0];
    word[6:0] = last_row[6:0];
    return word;
  endfunction

  // Ring request bytes, command first
  function automatic logic [55:0] ring_request(int operation, int node, int address, logic [31:0] data);
    return {operation[1:0], node[2:0], 3'b000, address[15:0], data};
  endfunction

  // Sub-slot map; -1 marks an unused sub-slot
  class iwf_map;
    int service [SUBSLOTS];

    function new(int services = 32);
      reset(services);
    endfunction

    function void reset(int services);
      for (int i = 0; i < SUBSLOTS; i++) begin
        service[i] = i % services;
      end
    endfunction

    function iwf_map copy();
      iwf_map other = new();
      other.service = service;
      return other;
    endfunction

    // Apply a MAP_FILL word; returns 0 where the register answers with an error
    function bit fill(logic [31:0] word);
      int first = word[29:24];
      int count = word[21:16];
      int first_row = word[14:8];
      int last_row = word[6:0];
      if (count == 0 || last_row < first_row || last_row > MAP_ROWS - 1) begin
        return 0;
      end
      for (int i = 4 * first_row; i < 4 * last_row + 4; i++) begin
        service[i] = word[31] ? first + (i - 4 * first_row) % count : -1;
      end
      return 1;
    endfunction

    function void set_row(int row, logic [31:0] word);
      for (int j = 0; j < 4; j++) begin
        logic [7:0] entry = word[31 - 8 * j -: 8];
        service[4 * row + j] = entry[7] ? int'(entry[5:0]) : -1;
      end
    endfunction

    function logic [31:0] row_word(int row);
      logic [31:0] word;
      word = '0;
      for (int j = 0; j < 4; j++) begin
        int entry = service[4 * row + j];
        if (entry >= 0) begin
          word[31 - 8 * j -: 8] = {1'b1, 1'b0, entry[5:0]};
        end
      end
      return word;
    endfunction

    function int slots(int which);
      int count = 0;
      for (int i = 0; i < SUBSLOTS; i++) begin
        if (service[i] == which) begin
          count++;
        end
      end
      return count;
    endfunction
  endclass

  // Far end of one line: frames, overhead, Cn and payload at a byte offset
  class iwf_far_end;
    int channel;
    int services;
    int offset;
    int unsigned seed;
    int unsigned noise;

    // Position
    int word_in_frame;
    logic [7:0] mfas;
    int multiframe;
    int frames;
    int unsigned words;
    logic [127:0] previous;
    int slip;

    // Map, with a switch at a multiframe start
    iwf_map map;
    iwf_map map_next;
    int map_switch;

    // Services
    int slots [MAX_SERVICES];
    bit carrying [MAX_SERVICES];
    int cn_plan [MAX_SERVICES];
    int cn_jitter [MAX_SERVICES];
    int cn_announced [MAX_SERVICES];
    int cn_received [MAX_SERVICES];
    int cn_now [MAX_SERVICES];
    int accumulator [MAX_SERVICES];
    int unsigned sent [MAX_SERVICES];
    bit corrupt_plan [MAX_SERVICES];
    bit corrupt [MAX_SERVICES];
    int fixed_cn [MAX_SERVICES];
    int unsigned bad_fas [$];
    boundary_t boundaries [MAX_SERVICES][$];
    int unsigned client_starts [MAX_SERVICES][$];

    // Scheduled changes
    event_t cn_events [$];
    event_t client_events [$];
    event_t fixed_events [$];

    // Data chunks of the last word
    int word_service [4];
    int word_count [4];
    int unsigned word_end [4];

    function new(int channel, int services, int offset, int unsigned seed, int lead);
      this.channel = channel;
      this.offset = offset;
      this.seed = seed;
      noise = mix(seed ^ (32'h5bd1e995 * (channel + 1)));
      word_in_frame = FRAME_WORDS - lead;
      mfas = 8'h42 + 8'(16 * channel);
      multiframe = -1;
      frames = 0;
      words = 0;
      previous = '0;
      slip = 0;
      map_switch = -1;
      map = new(services);
      for (int s = 0; s < MAX_SERVICES; s++) begin
        carrying[s] = 1;
        cn_plan[s] = 0;
        cn_jitter[s] = 0;
        cn_announced[s] = 0;
        cn_received[s] = 0;
        cn_now[s] = 0;
        accumulator[s] = 0;
        sent[s] = 0;
        corrupt_plan[s] = 0;
        corrupt[s] = 0;
        fixed_cn[s] = -1;
      end
      set_services(services);
    endfunction

    function void set_services(int services);
      this.services = services;
      map.reset(services);
      count_slots();
    endfunction

    function void count_slots();
      for (int s = 0; s < MAX_SERVICES; s++) begin
        slots[s] = 0;
      end
      for (int i = 0; i < SUBSLOTS; i++) begin
        if (map.service[i] >= 0) begin
          slots[map.service[i]]++;
        end
      end
    endfunction

    function int capacity(int service);
      return 4 * SUBSLOT_CHUNKS * slots[service];
    endfunction

    // Schedule the Cn in use from multiframe `effective` on
    function void set_cn(int service, int value, int effective);
      if (effective - 1 <= multiframe) begin
        fail($sformatf("far end %0d: Cn of service %0d for multiframe %0d planned too late (now %0d)",
                       channel, service, effective, multiframe));
      end
      cn_events.push_back('{effective - 1, service, value});
    endfunction

    function void switch_map(iwf_map next, int at_multiframe);
      if (at_multiframe <= multiframe) begin
        fail($sformatf("far end %0d: map switch at multiframe %0d planned too late", channel, at_multiframe));
      end
      map_next = next.copy();
      map_switch = at_multiframe;
    endfunction

    // A new client (value 1) or none (value 0) from a multiframe start on
    function void set_client(int service, bit start, int at_multiframe);
      if (at_multiframe <= multiframe) begin
        fail($sformatf("far end %0d: client change at multiframe %0d planned too late", channel, at_multiframe));
      end
      client_events.push_back('{at_multiframe, service, int'(start)});
    endfunction

    // Use `value` in place of the announced Cn from a multiframe start on, or the announced one for -1
    function void set_fixed(int service, int value, int at_multiframe);
      if (at_multiframe <= multiframe) begin
        fail($sformatf("far end %0d: fixed Cn at multiframe %0d planned too late", channel, at_multiframe));
      end
      fixed_events.push_back('{at_multiframe, service, value});
    endfunction

    // Send a wrong frame alignment signal in frame `number`
    function void spoil_fas(int unsigned number);
      bad_fas.push_back(number);
    endfunction

    function bit fas_spoiled(int unsigned number);
      foreach (bad_fas[i]) begin
        if (bad_fas[i] == number) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function int unsigned random_word();
      noise ^= noise << 13;
      noise ^= noise >> 17;
      noise ^= noise << 5;
      return noise;
    endfunction

    function void start_multiframe();
      event_t pending [$];
      multiframe++;

      // Switch the map
      if (map_switch == multiframe) begin
        map = map_next;
        map_switch = -1;
      end
      count_slots();

      // Start and stop clients
      pending = {};
      foreach (client_events[i]) begin
        if (client_events[i].multiframe == multiframe) begin
          int s = client_events[i].service;
          carrying[s] = client_events[i].value != 0;
          if (carrying[s]) begin
            client_starts[s].push_back(sent[s]);
          end
        end else begin
          pending.push_back(client_events[i]);
        end
      end
      client_events = pending;

      // Take the announced or the fixed Cn into use
      pending = {};
      foreach (fixed_events[i]) begin
        if (fixed_events[i].multiframe == multiframe) begin
          fixed_cn[fixed_events[i].service] = fixed_events[i].value;
        end else begin
          pending.push_back(fixed_events[i]);
        end
      end
      fixed_events = pending;
      for (int s = 0; s < MAX_SERVICES; s++) begin
        int value = fixed_cn[s] >= 0 ? fixed_cn[s] : cn_received[s];
        cn_now[s] = value < capacity(s) ? value : capacity(s);
        accumulator[s] = 0;
        boundaries[s].push_back('{multiframe, sent[s]});
      end

      // Announce the next Cn
      pending = {};
      foreach (cn_events[i]) begin
        if (cn_events[i].multiframe <= multiframe) begin
          cn_plan[cn_events[i].service] = cn_events[i].value;
        end else begin
          pending.push_back(cn_events[i]);
        end
      end
      cn_events = pending;
      for (int s = 0; s < MAX_SERVICES; s++) begin
        int step = (multiframe + s) % (cn_jitter[s] + 1);
        cn_announced[s] = cn_plan[s] > step ? cn_plan[s] - step : 0;
        corrupt[s] = corrupt_plan[s];
        corrupt_plan[s] = 0;
        if (!corrupt[s] && s < services) begin
          cn_received[s] = cn_announced[s];
        end
      end
    endfunction

    function logic [31:0] cn_chunk(int service);
      logic [15:0] value;
      if (service >= services) begin
        value = random_word();
        return {value, value};
      end
      value = cn_announced[service][15:0];
      if (corrupt[service]) begin
        return {value, ~value ^ 16'h0040};
      end
      return {value, ~value};
    endfunction

    function logic [31:0] payload_chunk(int subslot, int j);
      int s = map.service[subslot];
      logic [31:0] chunk = random_word();
      int count;
      if (s < 0 || s >= services || !carrying[s] || cn_now[s] == 0) begin
        return chunk;
      end
      count = chunk_bytes(accumulator[s], cn_now[s], SUBSLOT_CHUNKS * slots[s]);
      for (int b = 0; b < count; b++) begin
        chunk[31 - 8 * b -: 8] = client_byte(seed, channel, s, sent[s]);
        sent[s]++;
      end
      if (count > 0) begin
        word_service[j] = s;
        word_count[j] = count;
        word_end[j] = sent[s];
      end
      return chunk;
    endfunction

    function logic [127:0] frame_word();
      int row = word_in_frame / ROW_WORDS;
      int column = word_in_frame % ROW_WORDS;
      logic [127:0] word;
      for (int j = 0; j < 4; j++) begin
        word_service[j] = -1;
      end

      // Frame alignment and MFAS
      if (column == 0 && row == 0) begin
        logic [47:0] signal = FAS;
        foreach (bad_fas[i]) begin
          if (bad_fas[i] == frames) begin
            signal ^= 48'h0000_0010_0000;
          end
        end
        return {signal, mfas, random_word(), random_word(), 8'(random_word())};
      end

      // Justification control
      if (column == 0) begin
        for (int j = 0; j < 4; j++) begin
          word[127 - 32 * j -: 32] = cn_chunk(12 * mfas[1:0] + 4 * (row - 1) + j);
        end
        return word;
      end

      // Payload
      begin
        int payload = row * ROW_PAYLOAD_WORDS + column - 1;
        int map_row = payload % MAP_ROWS;
        for (int j = 0; j < 4; j++) begin
          word[127 - 32 * j -: 32] = payload_chunk(4 * map_row + j, j);
        end
      end
      return word;
    endfunction

    function logic [127:0] next_word();
      logic [127:0] word;
      logic [127:0] line;

      // Send filler words ahead of a frame, which moves the frame phase while the far end keeps its count
      if (word_in_frame == 0 && slip > 0) begin
        slip--;
        for (int j = 0; j < 4; j++) begin
          word_service[j] = -1;
        end
        word = {random_word(), random_word(), random_word(), random_word()};
        line = offset == 0 ? word : (previous << (8 * (16 - offset))) | (word >> (8 * offset));
        previous = word;
        words++;
        return line;
      end

      if (word_in_frame == 0) begin
        mfas++;
        frames++;
        if (mfas[1:0] == 0) begin
          start_multiframe();
        end
      end
      word = frame_word();
      line = offset == 0 ? word : (previous << (8 * (16 - offset))) | (word >> (8 * offset));
      previous = word;
      word_in_frame = (word_in_frame + 1) % FRAME_WORDS;
      words++;
      return line;
    endfunction

    // Number of the frame `frame` (0 to 3) of multiframe `which`, counted from 1 at the first frame start
    function int frame_number(int which, int frame);
      return 4 * which + frame + 2;
    endfunction
  endclass

  // Aligner of one line, judged at frame starts, and its count of losses of frame (LOF_COUNT)
  class iwf_lof_count;
    localparam int HUNT = 0;
    localparam int PRESYNC = 1;
    localparam int IN_FRAME = 2;

    int state;
    int misses;
    bit line_held;
    bit core_held;
    int unsigned count;
    int unsigned losses;

    function new();
      state = HUNT;
      misses = 0;
      line_held = 0;
      core_held = 0;
      count = 0;
      losses = 0;
    endfunction

    // Judge a frame start; `seen` is 0 where the signal was spoiled or came before the aligner took words.
    // Returns 1 on a loss of frame.
    function bit frame_start(bit seen);
      if (line_held) begin
        return 0;
      end
      case (state)
        HUNT: state = seen ? PRESYNC : HUNT;
        PRESYNC: state = seen ? IN_FRAME : HUNT;
        default: begin
          misses = seen ? 0 : misses + 1;
          if (misses == MISS_LIMIT) begin
            state = HUNT;
            misses = 0;
            lose();
            return 1;
          end
        end
      endcase
      return 0;
    endfunction

    // Count a loss, saturating, unless the core reset holds the count at 0
    function void lose();
      losses++;
      if (!core_held && count < 'hFFFF) begin
        count++;
      end
    endfunction

    // A line reset returns the aligner to hunt and leaves the count as it was
    function void line_reset();
      line_held = 1;
      state = HUNT;
      misses = 0;
    endfunction

    function void line_release();
      line_held = 0;
    endfunction

    function void core_reset();
      core_held = 1;
      count = 0;
    endfunction

    function void core_release();
      core_held = 0;
    endfunction

    // Any performed write clears the count
    function void write();
      count = 0;
    endfunction

    function bit in_frame();
      return state == IN_FRAME;
    endfunction
  endclass

  // Checker of the output containers against the far ends
  class iwf_osu_checker;
    iwf_far_end far_end [CHANNELS];
    int services;

    // Stream position of every (channel, service)
    int unsigned position [CHANNELS][MAX_SERVICES];
    int unsigned word_base [CHANNELS][MAX_SERVICES];
    int client_index [CHANNELS][MAX_SERVICES];
    bit broken [CHANNELS][MAX_SERVICES];
    int unsigned broken_at [CHANNELS][MAX_SERVICES];
    int unsigned skip_from [CHANNELS][MAX_SERVICES][$];
    int unsigned skip_to [CHANNELS][MAX_SERVICES][$];

    // Each reset permits one gap, from a word boundary to a later multiframe start
    int gap_after [CHANNELS][MAX_SERVICES][$];
    int gap_until [CHANNELS][MAX_SERVICES][$];
    int gap_alignment [CHANNELS][MAX_SERVICES][$];
    int unsigned gap_floor [CHANNELS][MAX_SERVICES][$];
    bit gap_required [CHANNELS][MAX_SERVICES];

    // Each STORE_CFG write permits one zero tail in the container it cuts, then one jump to a word boundary
    // between `low` and `high` at the start of a later container
    int unsigned cut_low [CHANNELS][MAX_SERVICES][$];
    int unsigned cut_high [CHANNELS][MAX_SERVICES][$];
    bit cut_tail [CHANNELS][MAX_SERVICES][$];
    int unsigned cut_jumps [CHANNELS][MAX_SERVICES];
    int unsigned cut_tails [CHANNELS][MAX_SERVICES];
    int unsigned jump_to [CHANNELS][MAX_SERVICES];

    // Headers
    int number_next [CHANNELS][MAX_SERVICES];
    bit refused [CHANNELS][MAX_SERVICES];
    bit quiet [CHANNELS][MAX_SERVICES];
    int unsigned bytes_out [CHANNELS][MAX_SERVICES];
    int unsigned containers [CHANNELS];
    int unsigned total;

    // Timestamp windows, set by the bench before each check
    logic [31:0] stamp_low;
    logic [31:0] stamp_high;
    bit stamp_frozen_valid;
    logic [31:0] stamp_frozen_low;
    logic [31:0] stamp_frozen_high;

    function new(int services);
      this.services = services;
      total = 0;
      stamp_frozen_valid = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        containers[c] = 0;
        for (int s = 0; s < MAX_SERVICES; s++) begin
          position[c][s] = 0;
          word_base[c][s] = 0;
          client_index[c][s] = 0;
          broken[c][s] = 0;
          broken_at[c][s] = 0;
          gap_required[c][s] = 0;
          number_next[c][s] = 0;
          refused[c][s] = 0;
          quiet[c][s] = 0;
          bytes_out[c][s] = 0;
          cut_jumps[c][s] = 0;
          cut_tails[c][s] = 0;
          jump_to[c][s] = 0;
        end
      end
    endfunction

    // Allow one gap to a multiframe start after `after` and no later than `latest`
    function void allow_gap(int channel, int service, int after, int latest, int alignment, int unsigned floor = 0);
      gap_after[channel][service].push_back(after);
      gap_until[channel][service].push_back(latest);
      gap_alignment[channel][service].push_back(alignment);
      gap_floor[channel][service].push_back(floor);
    endfunction

    // Core reset: stores are emptied, so every stream must go on from a later multiframe start
    function void core_reset(int channel, int after);
      for (int s = 0; s < MAX_SERVICES; s++) begin
        number_next[channel][s] = 0;
        allow_gap(channel, s, after, after + 3, 8);
        gap_required[channel][s] = 1;
      end
    endfunction

    // Line reset: words already in the store must still come out, so a gap may only begin among the last
    // words sent, which the crossing may have held
    function void line_reset(int channel, int after);
      for (int s = 0; s < MAX_SERVICES; s++) begin
        int unsigned sent = far_end[channel].sent[s];
        allow_gap(channel, s, after, after + 3, 16, sent > 160 ? sent - 160 : 0);
      end
    endfunction

    // Loss of frame: the partial word may be kept, so the gap may begin at any byte
    function void frame_loss(int channel, int after);
      for (int s = 0; s < MAX_SERVICES; s++) begin
        int unsigned sent = far_end[channel].sent[s];
        allow_gap(channel, s, after, after + 3, 1, sent > 160 ? sent - 160 : 0);
      end
    endfunction

    // STORE_CFG write: the words stored before it are lost, and the first word to reach the store after it
    // starts the stream again
    function void region_write(int channel, int service, int unsigned low, int unsigned high);
      cut_low[channel][service].push_back(low);
      cut_high[channel][service].push_back(high);
      cut_tail[channel][service].push_back(1'b1);
    endfunction

    // Drop permits whose jump can no longer come, once a container starts beyond their last boundary
    function void expire_cuts(int channel, int service);
      while (cut_high[channel][service].size() != 0 && cut_high[channel][service][0] < position[channel][service]) begin
        void'(cut_low[channel][service].pop_front());
        void'(cut_high[channel][service].pop_front());
        void'(cut_tail[channel][service].pop_front());
      end
    endfunction

    function int cuts_open(int channel, int service);
      return cut_low[channel][service].size();
    endfunction

    function bit zero_bytes(logic [7:0] payload [PAYLOAD_BYTES], int first, int last);
      for (int k = first; k < last; k++) begin
        if (payload[k] != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Take a permit of a STORE_CFG write at payload byte `first`. A container begun before the write may end
    // in zeros from an 8-byte boundary, and the zeros may start before `first`, because a zero byte of the
    // stream matches one of them. A later container must start at a word boundary that the permit allows.
    // Taking a jump also uses up the permits granted before it.
    localparam int CUT_NONE = 0;
    localparam int CUT_JUMP = 1;
    localparam int CUT_TAIL = 2;

    function int try_cut(int channel, int service, logic [7:0] payload [PAYLOAD_BYTES], int first, int count);
      iwf_far_end source = far_end[channel];
      int unsigned here = position[channel][service];

      // Jump at a container start
      if (first == 0) begin
        for (int p = 0; p < cut_low[channel][service].size(); p++) begin
          int unsigned low = cut_low[channel][service][p];
          int unsigned high = cut_high[channel][service][p];
          int unsigned target = word_base[channel][service] + (here - word_base[channel][service] + 15) / 16 * 16;
          int compare = count < 16 ? count : 16;
          for (; target <= high; target += 16) begin
            bit same = 1;
            if (target < low) begin
              continue;
            end
            for (int k = 0; k < compare; k++) begin
              if (target + k >= source.sent[service] ||
                  payload[k] != expected(channel, service, target + k)) begin
                same = 0;
              end
            end
            if (same) begin
              skip_from[channel][service].push_back(here);
              skip_to[channel][service].push_back(target);
              position[channel][service] = target;
              word_base[channel][service] = target;
              jump_to[channel][service] = target;
              cut_jumps[channel][service]++;
              for (int k = 0; k <= p; k++) begin
                void'(cut_low[channel][service].pop_front());
                void'(cut_high[channel][service].pop_front());
                void'(cut_tail[channel][service].pop_front());
              end
              return CUT_JUMP;
            end
          end
        end
      end

      // Zero tail of the container that the write cut
      for (int p = 0; p < cut_tail[channel][service].size(); p++) begin
        if (cut_tail[channel][service][p]) begin
          int start = first / 8 * 8;
          for (int k = start; k < count; k++) begin
            if (payload[k] != 0) begin
              return CUT_NONE;
            end
          end
          while (start >= 8 && zero_bytes(payload, start - 8, start)) begin
            start -= 8;
          end
          position[channel][service] = here - (first - start);
          cut_tail[channel][service][p] = 1'b0;
          cut_tails[channel][service]++;
          return CUT_TAIL;
        end
      end
      return CUT_NONE;
    endfunction

    function logic [7:0] expected(int channel, int service, int unsigned index);
      return client_byte(far_end[channel].seed, channel, service, index);
    endfunction

    // Drop the old client's partial word where a new client starts
    function void pass_client_starts(int channel, int service);
      iwf_far_end source = far_end[channel];
      while (client_index[channel][service] < source.client_starts[service].size()) begin
        int unsigned start = source.client_starts[service][client_index[channel][service]];
        int unsigned aligned = word_base[channel][service] + (start - word_base[channel][service]) / 16 * 16;
        if (position[channel][service] >= start) begin
          if (position[channel][service] == start) begin
            word_base[channel][service] = start;
          end
          client_index[channel][service]++;
        end else if (position[channel][service] == aligned) begin
          if (aligned != start) begin
            skip_from[channel][service].push_back(aligned);
            skip_to[channel][service].push_back(start);
          end
          position[channel][service] = start;
          word_base[channel][service] = start;
          client_index[channel][service]++;
        end else begin
          break;
        end
      end
    endfunction

    // A gap starts at the last word boundary at or before the mismatch, since bytes after that boundary may
    // have matched by chance. Taking a permit also uses up the ones granted before it, so the earliest of them
    // sets where the gap may begin.
    function bit try_gap(int channel, int service, logic [7:0] payload [PAYLOAD_BYTES], int first, int count);
      iwf_far_end source = far_end[channel];
      for (int p = 0; p < gap_after[channel][service].size(); p++) begin
        int unsigned here = position[channel][service];
        int alignment = gap_alignment[channel][service][p];
        int back;
        int start;
        for (int k = 0; k < p; k++) begin
          alignment = gap_alignment[channel][service][k] < alignment ? gap_alignment[channel][service][k] : alignment;
        end
        back = (here - word_base[channel][service]) % alignment;
        for (; back <= first && back < 16; back += alignment) begin
          int unsigned from = here - back;
          start = first - back;
          if (from < gap_floor[channel][service][0]) begin
            break;
          end
          for (int b = 0; b < source.boundaries[service].size(); b++) begin
            boundary_t target = source.boundaries[service][b];
            bit same = 1;
            int compare;
            if (target.multiframe <= gap_after[channel][service][p] || target.index < from) begin
              continue;
            end
            if (target.multiframe > gap_until[channel][service][p]) begin
              break;
            end
            compare = back >= 8 ? back + 1 : 8;
            compare = count - start < compare ? count - start : compare;
            for (int k = 0; k < compare; k++) begin
              if (target.index + k >= source.sent[service] ||
                  payload[start + k] != expected(channel, service, target.index + k)) begin
                same = 0;
              end
            end
            if (same) begin
              skip_from[channel][service].push_back(from);
              skip_to[channel][service].push_back(target.index);
              position[channel][service] = target.index + back;
              word_base[channel][service] = target.index;
              for (int k = 0; k <= p; k++) begin
                void'(gap_after[channel][service].pop_front());
                void'(gap_until[channel][service].pop_front());
                void'(gap_alignment[channel][service].pop_front());
                void'(gap_floor[channel][service].pop_front());
              end
              gap_required[channel][service] = 0;
              return 1;
            end
          end
        end
      end
      return 0;
    endfunction

    function string describe(int channel, int service, logic [7:0] value);
      iwf_far_end source = far_end[channel];
      int unsigned here = position[channel][service];
      string note;
      if (here >= source.sent[service]) begin
        return $sformatf("byte %02h beyond the %0d bytes sent", value, source.sent[service]);
      end
      note = "";
      if (gap_required[channel][service]) begin
        note = ", bytes from before the reset";
      end
      return $sformatf("byte %02h, expected %02h (stream index %0d of %0d sent, word base %0d%s)",
                       value, expected(channel, service, here), here, source.sent[service],
                       word_base[channel][service], note);
    endfunction

    function void match_payload(int channel, int service, logic [7:0] payload [PAYLOAD_BYTES], int count);
      int i = 0;
      iwf_far_end source = far_end[channel];
      while (i < count) begin
        pass_client_starts(channel, service);
        if (!gap_required[channel][service] && position[channel][service] < source.sent[service] &&
            payload[i] == expected(channel, service, position[channel][service])) begin
          position[channel][service]++;
          i++;
        end else begin
          int cut = cuts_open(channel, service) != 0 ? try_cut(channel, service, payload, i, count) : CUT_NONE;
          if (cut == CUT_TAIL) begin
            return;
          end
          if (cut == CUT_NONE && !try_gap(channel, service, payload, i, count)) begin
            fail($sformatf("channel %0d service %0d: payload byte %0d: %s", channel, service, i,
                           describe(channel, service, payload[i])));
            broken[channel][service] = 1;
            broken_at[channel][service] = position[channel][service];
            return;
          end
        end
      end
    endfunction

    function void check(logic [CONTAINER_BITS-1:0] container);
      int channel = container[CONTAINER_BITS - 1 -: 2];
      int service = container[CONTAINER_BITS - 3 -: 6];
      int count = container[CONTAINER_BITS - 9 -: 8];
      int number = container[CONTAINER_BITS - 17 -: 8];
      logic [31:0] stamp = container[CONTAINER_BITS - 25 -: 32];
      logic [63:0] header = container[CONTAINER_BITS - 1 -: 64];
      logic [63:0] expected_header;
      logic [7:0] payload [PAYLOAD_BYTES];
      string name = $sformatf("channel %0d service %0d container %0d", channel, service, number);

      total++;
      containers[channel]++;
      for (int k = 0; k < PAYLOAD_BYTES; k++) begin
        payload[k] = container[CONTAINER_BITS - 8 * (HEADER_BYTES + k) - 1 -: 8];
      end

      // Header fields
      if (service >= services) begin
        fail($sformatf("%s: service number out of range", name));
        return;
      end
      expected_header = output_header(channel, service, count, number, stamp);
      if (header != expected_header) begin
        fail($sformatf("%s: header %016h, CRC expected %02h", name, header, expected_header[7:0]));
      end
      if (count == 0 || count > PAYLOAD_BYTES || count % 8 != 0) begin
        fail($sformatf("%s: payload count %0d", name, count));
        return;
      end
      if (number != number_next[channel][service]) begin
        fail($sformatf("%s: sequence number, expected %0d", name, number_next[channel][service]));
      end
      number_next[channel][service] = (number + 1) % 256;
      if (!stamp_fits(stamp)) begin
        fail($sformatf("%s: timestamp %0d outside %0d to %0d", name, stamp, stamp_low, stamp_high));
      end
      if (refused[channel][service]) begin
        fail($sformatf("%s: container of a service whose store is disabled", name));
      end
      if (quiet[channel][service]) begin
        fail($sformatf("%s: container of a service that must carry nothing", name));
      end

      // Padding
      for (int k = count; k < PAYLOAD_BYTES; k++) begin
        if (payload[k] != 0) begin
          fail($sformatf("%s: payload byte %0d beyond the count is %02h", name, k, payload[k]));
          break;
        end
      end

      // Payload
      bytes_out[channel][service] += count;
      if (!broken[channel][service]) begin
        expire_cuts(channel, service);
        match_payload(channel, service, payload, count);
      end
    endfunction

    function bit stamp_fits(logic [31:0] stamp);
      if (stamp - stamp_low <= stamp_high - stamp_low) begin
        return 1;
      end
      return stamp_frozen_valid && stamp - stamp_frozen_low <= stamp_frozen_high - stamp_frozen_low;
    endfunction

    // Highest stream index delivered intact and in order
    function int unsigned good_limit(int channel, int service);
      return broken[channel][service] ? broken_at[channel][service] : position[channel][service];
    endfunction

    // Whether the `count` bytes that end before `end_index` reached the output intact
    function bit delivered(int channel, int service, int unsigned end_index, int count);
      if (end_index > good_limit(channel, service)) begin
        return 0;
      end
      for (int k = 0; k < skip_from[channel][service].size(); k++) begin
        if (end_index > skip_from[channel][service][k] && end_index - count < skip_to[channel][service][k]) begin
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

endpackage
