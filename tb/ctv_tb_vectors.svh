// ==========================================================================
// ctv_tb_vectors.svh: hash functions checked against reference vectors
// ==========================================================================

// Every file must exist, because a missing file would leave the check empty
static function void require_vector_file(input string name);
  int handle;
  handle = $fopen(name, "r");
  if (handle == 0)
    finish_fail($sformatf("reference vectors %s not found (runs start in the repository root)", name));
  $fclose(handle);
endfunction

// Extent k of the vectors has byte j = (131 k + 7 j) mod 256
static function logic [63:0] vector_content(input int k);
  return {4'd1, 44'h0, 8'd7, 8'((131 * k) % 256)};
endfunction

static task check_reference_vectors();
  logic [255:0] empty_hash;
  logic [255:0] key_vector [1];
  logic [31:0]  lengths [6];
  logic [255:0] hashes [6];
  logic [255:0] chunks [8];
  logic [255:0] parents [9];
  logic [255:0] value;
  logic [255:0] key;
  int           errors_before;

  // Unkeyed hash of the empty input, the first published BLAKE3 value
  empty_hash = blake3_compress({32'h5BE0CD19, 32'h1F83D9AB, 32'h9B05688C, 32'h510E527F,
                                32'hA54FF53A, 32'h3C6EF372, 32'hBB67AE85, 32'h6A09E667},
                               512'h0, 64'd0, 32'd0, FLAG_CHUNK_START | FLAG_CHUNK_END | FLAG_ROOT);
  if (empty_hash != 256'h62321FE4CA939ACCB712C1ADC925CB9B49C9DC36EA4D40A0A6A1F9F5B94913AF)
    finish_fail($sformatf("bench BLAKE3 gives %064h for the empty input", empty_hash));

  require_vector_file("tb/vectors/key.hex");
  require_vector_file("tb/vectors/extent_len.hex");
  require_vector_file("tb/vectors/extent_hash.hex");
  require_vector_file("tb/vectors/chunk_cv.hex");
  require_vector_file("tb/vectors/parent.hex");
  $readmemh("tb/vectors/key.hex", key_vector);
  $readmemh("tb/vectors/extent_len.hex", lengths);
  $readmemh("tb/vectors/extent_hash.hex", hashes);
  $readmemh("tb/vectors/chunk_cv.hex", chunks);
  $readmemh("tb/vectors/parent.hex", parents);
  key = key_vector[0];
  errors_before = error_count;

  // Extent hashes from 16 bytes to 8 KiB
  foreach (lengths[k]) begin
    if (lengths[k] == 0 || lengths[k] % 16 != 0)
      finish_fail($sformatf("reference extent %0d has length %0d", k, lengths[k]));
    value = extent_hash(key, vector_content(k), int'(lengths[k] / 16));
    if (value != hashes[k])
      bench_error($sformatf("bench hash of reference extent %0d (%0d bytes) is %064h, reference %064h",
                            k, lengths[k], value, hashes[k]));
  end

  // Chunk chaining values of extent 5
  foreach (chunks[c]) begin
    value = chunk_chaining(key, vector_content(5), 64 * c, 64, c, 1'b0);
    if (value != chunks[c])
      bench_error($sformatf("bench chaining value of chunk %0d is %064h, reference %064h", c, value, chunks[c]));
  end

  // Tree parents, three lines each: left, right and parent
  for (int p = 0; p < 3; p++) begin
    value = node_parent_hash(key, parents[3 * p], parents[3 * p + 1]);
    if (value != parents[3 * p + 2])
      bench_error($sformatf("bench parent hash %0d is %064h, reference %064h", p, value, parents[3 * p + 2]));
  end
  if (parents[0] != hashes[0] || parents[1] != hashes[1])
    bench_error("reference parents do not start from the reference extent hashes");

  if (error_count > errors_before)
    finish_fail("the bench BLAKE3 functions disagree with the reference vectors");
  default_key = key;
endtask
