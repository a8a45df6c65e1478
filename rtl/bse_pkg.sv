package bse_pkg;

  // microword operations
  localparam logic [3:0] OP_JUMP = 4'd0;
  localparam logic [3:0] OP_WAIT = 4'd1;
  localparam logic [3:0] OP_FIELD = 4'd2;
  localparam logic [3:0] OP_PAYLOAD = 4'd3;
  localparam logic [3:0] OP_CRC = 4'd4;
  localparam logic [3:0] OP_CRC_INIT = 4'd5;
  localparam logic [3:0] OP_FRAME = 4'd6;
  localparam logic [3:0] OP_RELEASE = 4'd7;
  localparam logic [3:0] OP_ARM = 4'd8;
  localparam logic [3:0] OP_DRIVE = 4'd9;
  localparam logic [3:0] OP_COUNT = 4'd10;
  localparam logic [3:0] OP_LOOP = 4'd11;
  localparam logic [3:0] OP_SIGNAL = 4'd12;
  localparam logic [3:0] OP_CAPTURE = 4'd13;
  localparam logic [3:0] OP_HALT = 4'd14;
  localparam logic [3:0] OP_RESERVED = 4'd15;

  // branch and wait conditions
  localparam logic [3:0] COND_ALWAYS = 4'd0;
  localparam logic [3:0] COND_ACK = 4'd1;
  localparam logic [3:0] COND_NAK = 4'd2;
  localparam logic [3:0] COND_ERROR = 4'd3;
  localparam logic [3:0] COND_TIMEOUT = 4'd4;
  localparam logic [3:0] COND_MATCH = 4'd5;
  localparam logic [3:0] COND_CRC_OK = 4'd6;
  localparam logic [3:0] COND_COUNT_ZERO = 4'd7;
  localparam logic [3:0] COND_FRAME_READY = 4'd8;
  localparam logic [3:0] COND_TX_IDLE = 4'd9;
  localparam logic [3:0] COND_RESPONSE = 4'd10;
  localparam logic [3:0] COND_NOT_ACK = 4'd11;
  localparam logic [3:0] COND_NOT_CRC_OK = 4'd12;
  localparam logic [3:0] COND_COUNT_NONZERO = 4'd13;
  localparam logic [3:0] COND_NOT_MATCH = 4'd14;
  localparam logic [3:0] COND_NEVER = 4'd15;

  // line codes
  localparam logic [1:0] LINE_NRZ = 2'd0;
  localparam logic [1:0] LINE_NRZI = 2'd1;
  localparam logic [1:0] LINE_MANCHESTER = 2'd2;
  localparam logic [1:0] LINE_8B10B = 2'd3;

  // share of the payload store per engine, rounded down to a power of two
  function automatic int store_share(input int engines);
    int words;
    words = 1;
    for (int i = 0; i < 11; i++) begin
      if (words * 2 <= 2048 / engines) begin
        words = words * 2;
      end
    end
    return words;
  endfunction

  // capture ring: half of the share
  function automatic int capture_words(input int engines);
    return store_share(engines) / 2;
  endfunction

  // The transmit ring takes the other half of the share, but never less than two frames of 64
  // words, so that a held frame leaves room for the next one. At 9 engines this makes a region of
  // 192 words, which is not a power of two.
  function automatic int transmit_words(input int engines);
    if (store_share(engines) / 2 < 128) begin
      return 128;
    end
    return store_share(engines) / 2;
  endfunction

  // payload words per engine: transmit ring at the bottom, capture ring above
  function automatic int region_words(input int engines);
    return transmit_words(engines) + capture_words(engines);
  endfunction

  // header entries per engine region
  function automatic int queue_entries(input int engines);
    int entries;
    entries = 1;
    for (int i = 0; i < 9; i++) begin
      if (entries * 2 <= 512 / engines) begin
        entries = entries * 2;
      end
    end
    return entries;
  endfunction

  // a CRC kept to a new width: the low bits of the value stay, left-aligned again
  function automatic logic [31:0] crc_refit(input logic [31:0] value, input logic [5:0] from, input logic [5:0] to);
    logic [63:0] doubled;
    logic [4:0] turn;
    turn = 5'(from - to);
    doubled = {value, value} << turn;
    return doubled[63:32] & ~(32'hFFFF_FFFF >> to);
  endfunction

  // Payload words that an engine reads ahead of its stream, and with them the first words read
  // at a take. A read waits up to 2*engines - 1 cycles for its bank (a read of every other engine,
  // after the second cycle of an AXI4-Lite read) and its word is in the read queue 8 cycles after
  // that. The first read of a PAYLOAD's own words is issued up to 2 cycles after its word 0 is
  // taken and is needed 8*depth cycles after it on eight lanes, so the wait must stay within
  // 8*depth - 10 cycles: 22 for a depth of 4, which covers 17 at 9 engines. A depth of 2 covers 6,
  // the round-robin wait alone at 4 engines. Above 4 engines the payload store keeps a read of
  // each engine at every bank, so that four reads of an engine are in flight at once.
  function automatic int payload_depth(input int engines);
    return engines > 4 ? 4 : 2;
  endfunction

endpackage
