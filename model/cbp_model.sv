package cbp_model_pkg;

  localparam logic [15:0] GUARD_POLYNOMIAL = 16'h8BB7;
  localparam int SECTOR_PAYLOAD = 448;
  localparam int SECTOR_SLOTS = 4;
  localparam int MAX_BLOCK = 4096;
  localparam int MAX_STREAMS = 64;

  // SECTORS WITHOUT A COMPLETING INGRESS BEAT
  localparam int COUNT_FLUSH = -1;      // counted before its beat 0 leaves
  localparam int COUNT_ZERO_FILL = -2;  // counted before its beat 15 leaves

  // COMMAND CODES
  localparam int OP_SETUP = 0;
  localparam int OP_DISABLE = 1;
  localparam int OP_FLUSH = 2;

  typedef logic [7:0] byte_queue_t [$];
  typedef logic [255:0] beat_queue_t [$];

  class cbp_sector;
    logic [255:0] beat [16];
    logic [63:0] pi;
    int id;
    int stream;
    int group;               // flush group, 0 for a sector with a fixed place in the egress order
    bit flushed;
    int count_beat;          // beat of its block by which the sector is counted, or a COUNT_ code
    bit measured;            // count_beat is exactly the completing beat
  endclass

  class cbp_block_result;
    bit descriptor_error;
    bit length_error;
    bit guard_error;
    bit append;              // the block arrived into an open sector with fill above 0
    int first_sector;        // id of its first sector
    int sector_count;
  endclass

  class cbp_model;
    int num_streams;

    // PER-STREAM STATE
    bit enabled [MAX_STREAMS];
    bit flush_pending [MAX_STREAMS];
    int fill [MAX_STREAMS];
    int slots [MAX_STREAMS];
    logic [31:0] lba [MAX_STREAMS];
    logic [15:0] application_tag [MAX_STREAMS];
    logic [7:0] payload [MAX_STREAMS][SECTOR_PAYLOAD];
    logic [127:0] slot [MAX_STREAMS][SECTOR_SLOTS];

    // ERROR COUNTERS
    logic [31:0] guard_errors;
    logic [31:0] descriptor_errors;
    logic [31:0] length_errors;

    cbp_sector sectors [$];  // closed sectors in egress order, taken by the testbench
    int next_id;
    int flush_group;         // group given to the flush sectors served next

    function new(int streams);
      num_streams = streams;
      next_id = 1;
      reset_core();
    endfunction

    // GUARD
    static function logic [15:0] crc_byte(logic [15:0] crc, logic [7:0] data);
      logic [15:0] value;
      value = crc ^ {data, 8'h00};
      for (int i = 0; i < 8; i++)
        value = value[15] ? ((value << 1) ^ GUARD_POLYNOMIAL) : (value << 1);
      return value;
    endfunction

    static function logic [15:0] crc_bytes(byte_queue_t data);
      logic [15:0] crc;
      crc = 16'h0000;
      foreach (data[i])
        crc = crc_byte(crc, data[i]);
      return crc;
    endfunction

    static function logic [15:0] check_value();
      byte_queue_t text;
      string digits;
      digits = "123456789";
      for (int i = 0; i < digits.len(); i++)
        text.push_back(digits[i]);
      return crc_bytes(text);
    endfunction

    // BLOCK BYTES AS PLACED
    // Short blocks are zero-filled and long ones truncated, so the block guard is
    // always taken over exactly L bytes.
    static function byte_queue_t placed_bytes(beat_queue_t data, logic [31:0] last_keep, int length);
      byte_queue_t placed;
      int delivered;
      delivered = 32 * (data.size() - 1) + $countones(last_keep);
      for (int i = 0; i < length; i++)
        placed.push_back(i < delivered ? data[i / 32][8 * (i % 32) +: 8] : 8'h00);
      return placed;
    endfunction

    function void reset_core();
      for (int s = 0; s < MAX_STREAMS; s++) begin
        enabled[s] = 0;
        flush_pending[s] = 0;
        fill[s] = 0;
        slots[s] = 0;
      end
      guard_errors = 0;
      descriptor_errors = 0;
      length_errors = 0;
      sectors.delete();
    endfunction

    static function logic [31:0] saturating_increment(logic [31:0] count);
      return (count == 32'hFFFF_FFFF) ? count : count + 1;
    endfunction

    function logic [31:0] stream_state(int stream);
      logic [31:0] word;
      word = 0;
      word[0] = enabled[stream];
      word[1] = flush_pending[stream];
      word[12:4] = 9'(fill[stream]);
      word[17:16] = 2'(slots[stream]);
      return word;
    endfunction

    // A first beat of at most 32 bytes can complete a sector only on such a stream.
    function bit close_risk();
      for (int s = 0; s < num_streams; s++)
        if (enabled[s] && (fill[s] >= SECTOR_PAYLOAD - 32 || slots[s] == SECTOR_SLOTS - 1))
          return 1;
      return 0;
    endfunction

    // SECTOR CLOSE
    // Bytes past the fill and slots past the slot count are zero in every sector,
    // whatever an earlier sector of the stream left behind.
    function void close_sector(int stream, bit flushed, int group, int count_beat, bit measured);
      cbp_sector sector;
      byte_queue_t image;
      logic [15:0] guard;

      for (int i = 0; i < SECTOR_PAYLOAD; i++)
        image.push_back(i < fill[stream] ? payload[stream][i] : 8'h00);
      for (int j = 0; j < SECTOR_SLOTS; j++)
        for (int k = 0; k < 16; k++)
          image.push_back(j < slots[stream] ? slot[stream][j][8 * k +: 8] : 8'h00);
      guard = crc_bytes(image);

      sector = new();
      for (int i = 0; i < 512; i++)
        sector.beat[i / 32][8 * (i % 32) +: 8] = image[i];
      sector.pi = {lba[stream], application_tag[stream], guard};
      sector.id = next_id;
      sector.stream = stream;
      sector.group = group;
      sector.flushed = flushed;
      sector.count_beat = count_beat;
      sector.measured = measured;
      next_id++;
      sectors.push_back(sector);

      lba[stream] = lba[stream] + 1;
      fill[stream] = 0;
      slots[stream] = 0;
    endfunction

    // COMMANDS
    function void command(int operation, int stream, logic [31:0] setup_lba, logic [15:0] setup_tag);
      if (stream >= num_streams)
        return;
      case (operation)
        OP_SETUP: begin
          void'(serve_flushes());
          lba[stream] = setup_lba;
          application_tag[stream] = setup_tag;
          enabled[stream] = 1;
          fill[stream] = 0;
          slots[stream] = 0;
          flush_pending[stream] = 0;
        end
        OP_DISABLE: begin
          void'(serve_flushes());
          enabled[stream] = 0;
          fill[stream] = 0;
          slots[stream] = 0;
          flush_pending[stream] = 0;
        end
        OP_FLUSH:
          flush_pending[stream] = 1;
        default: ;
      endcase
    endfunction

    // Pending flushes are served lowest stream first, and before a waiting SETUP or
    // DISABLE. Their sectors share a group because the cycle in which each one
    // starts depends on the egress backlog.
    function int serve_flushes();
      int count;
      count = 0;
      for (int s = 0; s < num_streams; s++) begin
        if (flush_pending[s]) begin
          flush_pending[s] = 0;
          if (slots[s] > 0) begin
            close_sector(s, 1, flush_group, COUNT_FLUSH, 0);
            count++;
          end
        end
      end
      return count;
    endfunction

    // BLOCK PLACEMENT
    function cbp_block_result block(logic [127:0] descriptor, beat_queue_t data, logic [31:0] last_keep);
      cbp_block_result result;
      byte_queue_t placed;
      int length;
      int stream;
      int beats;
      int delivered;
      int offset;
      int piece;
      bit exact;

      result = new();
      result.first_sector = next_id;
      length = int'(descriptor[108:96]);
      stream = int'(descriptor[114:109]);
      beats = data.size();
      delivered = 32 * (beats - 1) + $countones(last_keep);

      if (length == 0 || length > MAX_BLOCK || stream >= num_streams || descriptor[127:115] != 0 || !enabled[stream]) begin
        result.descriptor_error = 1;
        descriptor_errors = saturating_increment(descriptor_errors);
        return result;
      end

      placed = placed_bytes(data, last_keep, length);
      if (crc_bytes(placed) != descriptor[15:0]) begin
        result.guard_error = 1;
        guard_errors = saturating_increment(guard_errors);
      end
      if (delivered != length) begin
        result.length_error = 1;
        length_errors = saturating_increment(length_errors);
      end

      // A sector is completed by the beat that carries its last byte. A long block
      // or an empty last beat leaves that beat uncertain, so the sector is taken as
      // counted by tlast. The zero fill of a short block completes its sectors
      // after tlast.
      exact = !result.length_error && $countones(last_keep) > 0;
      result.append = fill[stream] > 0;
      offset = 0;
      while (offset < length) begin
        piece = length - offset;
        if (piece > SECTOR_PAYLOAD - fill[stream])
          piece = SECTOR_PAYLOAD - fill[stream];
        for (int i = 0; i < piece; i++)
          payload[stream][fill[stream] + i] = placed[offset + i];
        slot[stream][slots[stream]] = {descriptor[63:0], 16'(piece), 16'(offset), descriptor[95:64]};
        fill[stream] += piece;
        slots[stream] += 1;
        offset += piece;
        if (fill[stream] == SECTOR_PAYLOAD || slots[stream] == SECTOR_SLOTS) begin
          if (exact)
            close_sector(stream, 0, 0, (offset - 1) / 32, 1);
          else if (delivered < length)
            close_sector(stream, 0, 0, COUNT_ZERO_FILL, 0);
          else
            close_sector(stream, 0, 0, beats - 1, 0);
        end
      end
      result.sector_count = next_id - result.first_sector;
      return result;
    endfunction
  endclass

endpackage
