// ==========================================================================
// ctv_tb_blake3.svh: keyed BLAKE3 functions of the testbench
// ==========================================================================

localparam logic [31:0] FLAG_CHUNK_START = 32'd1;
localparam logic [31:0] FLAG_CHUNK_END   = 32'd2;
localparam logic [31:0] FLAG_PARENT      = 32'd4;
localparam logic [31:0] FLAG_ROOT        = 32'd8;
localparam logic [31:0] FLAG_KEYED_HASH  = 32'd16;

// --------------------------------------------------------------------------
// Compression
// --------------------------------------------------------------------------

function automatic logic [31:0] rotate_right(input logic [31:0] value, input int amount);
  return (value >> amount) | (value << (32 - amount));
endfunction

function automatic logic [255:0] blake3_compress(input logic [255:0] chaining,
                                                 input logic [511:0] block,
                                                 input logic [63:0]  counter,
                                                 input logic [31:0]  block_length,
                                                 input logic [31:0]  flags);
  /*verilator no_inline_task*/
  logic [31:0] state [16];
  logic [31:0] message [16];
  logic [31:0] permuted [16];
  logic [255:0] result;
  int schedule [16];
  int columns [8][4];

  schedule = '{2, 6, 3, 10, 7, 0, 4, 13, 1, 11, 12, 5, 9, 14, 15, 8};
  columns  = '{'{0, 4, 8, 12}, '{1, 5, 9, 13}, '{2, 6, 10, 14}, '{3, 7, 11, 15},
               '{0, 5, 10, 15}, '{1, 6, 11, 12}, '{2, 7, 8, 13}, '{3, 4, 9, 14}};

  for (int w = 0; w < 8; w++)
    state[w] = chaining[32*w +: 32];
  state[8]  = 32'h6A09E667;
  state[9]  = 32'hBB67AE85;
  state[10] = 32'h3C6EF372;
  state[11] = 32'hA54FF53A;
  state[12] = counter[31:0];
  state[13] = counter[63:32];
  state[14] = block_length;
  state[15] = flags;
  for (int w = 0; w < 16; w++)
    message[w] = block[32*w +: 32];

  for (int round = 0; round < 7; round++) begin
    for (int step = 0; step < 8; step++) begin
      int a = columns[step][0];
      int b = columns[step][1];
      int c = columns[step][2];
      int d = columns[step][3];
      state[a] = state[a] + state[b] + message[2*step];
      state[d] = rotate_right(state[d] ^ state[a], 16);
      state[c] = state[c] + state[d];
      state[b] = rotate_right(state[b] ^ state[c], 12);
      state[a] = state[a] + state[b] + message[2*step+1];
      state[d] = rotate_right(state[d] ^ state[a], 8);
      state[c] = state[c] + state[d];
      state[b] = rotate_right(state[b] ^ state[c], 7);
    end
    for (int w = 0; w < 16; w++)
      permuted[w] = message[schedule[w]];
    message = permuted;
  end

  for (int w = 0; w < 8; w++)
    result[32*w +: 32] = state[w] ^ state[w+8];
  return result;
endfunction

// --------------------------------------------------------------------------
// Tree parent and extent hash
// --------------------------------------------------------------------------

function automatic logic [255:0] node_parent_hash(input logic [255:0] key,
                                                  input logic [255:0] left,
                                                  input logic [255:0] right);
  /*verilator no_inline_task*/
  return blake3_compress(key, {right, left}, 64'd0, 32'd64,
                         FLAG_CHUNK_START | FLAG_CHUNK_END | FLAG_ROOT | FLAG_KEYED_HASH);
endfunction

// Beats come from extent_beat(), so an extent is named by a 64-bit content
// word and its length instead of being held in memory.
function automatic logic [255:0] chunk_chaining(input logic [255:0] key,
                                                input logic [63:0]  content,
                                                input int           first_beat,
                                                input int           beats,
                                                input int           chunk_index,
                                                input bit           root);
  /*verilator no_inline_task*/
  logic [255:0] chaining;
  logic [511:0] block;
  int blocks;
  int block_beats;
  logic [31:0] flags;

  chaining = key;
  blocks = (beats + 3) / 4;
  for (int b = 0; b < blocks; b++) begin
    block = '0;
    block_beats = (b == blocks - 1) ? beats - 4 * b : 4;
    for (int j = 0; j < block_beats; j++)
      block[128*j +: 128] = extent_beat(content, first_beat + 4 * b + j);
    flags = FLAG_KEYED_HASH;
    if (b == 0)
      flags |= FLAG_CHUNK_START;
    if (b == blocks - 1)
      flags |= FLAG_CHUNK_END;
    if (root && b == blocks - 1)
      flags |= FLAG_ROOT;
    chaining = blake3_compress(chaining, block, 64'(chunk_index), 32'(16 * block_beats), flags);
  end
  return chaining;
endfunction

// Left-balanced merge with the usual chaining value stack: after chunk i,
// one merge for every trailing zero of i + 1.
function automatic logic [255:0] extent_hash(input logic [255:0] key,
                                             input logic [63:0]  content,
                                             input int           beats);
  /*verilator no_inline_task*/
  logic [255:0] stack [$];
  logic [255:0] chaining;
  logic [255:0] left;
  logic [255:0] right;
  int chunks;
  int total;
  int last_beats;

  chunks = (beats + 63) / 64;
  if (chunks == 1)
    return chunk_chaining(key, content, 0, beats, 0, 1'b1);

  for (int i = 0; i < chunks - 1; i++) begin
    stack.push_back(chunk_chaining(key, content, 64 * i, 64, i, 1'b0));
    total = i + 1;
    while ((total & 1) == 0) begin
      right = stack.pop_back();
      left  = stack.pop_back();
      stack.push_back(blake3_compress(key, {right, left}, 64'd0, 32'd64,
                                      FLAG_PARENT | FLAG_KEYED_HASH));
      total = total >> 1;
    end
  end

  last_beats = beats - 64 * (chunks - 1);
  chaining = chunk_chaining(key, content, 64 * (chunks - 1), last_beats, chunks - 1, 1'b0);
  while (stack.size() > 0) begin
    left = stack.pop_back();
    chaining = blake3_compress(key, {chaining, left}, 64'd0, 32'd64,
                               FLAG_PARENT | FLAG_KEYED_HASH |
                               ((stack.size() == 0) ? FLAG_ROOT : 32'd0));
  end
  return chaining;
endfunction
