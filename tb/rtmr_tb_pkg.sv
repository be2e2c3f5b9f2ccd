// Testbench vector files and checks

package rtmr_tb_pkg;

  typedef logic [63:0] word_t;

  localparam int BLOCK = 120;

  // Strip spaces, tabs and line ends from both ends
  function automatic string trim(input string text);
    int first;
    int last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t"))
      first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" ||
                             text[last] == "\n" || text[last] == "\r"))
      last--;
    if (last < first)
      return "";
    return text.substr(first, last);
  endfunction

  // Return 1 when a line carries no data
  function automatic bit is_comment(input string text);
    return text.len() == 0 || text[0] == "#";
  endfunction

  // Read a hex file of words, one a line; return the word count or -1
  function automatic int read_words(input string path, ref word_t words[$]);
    int fd;
    string line;
    word_t value;
    words.delete();
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      line = trim(line);
      if (is_comment(line))
        continue;
      if ($sscanf(line, "%h", value) != 1) begin
        $fclose(fd);
        return -1;
      end
      words.push_back(value);
    end
    $fclose(fd);
    return words.size();
  endfunction

  // CRC-16/CCITT-FALSE over 16-bit words, most significant bit first
  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [15:0] data);
    logic [15:0] state;
    logic feedback;
    state = crc;
    for (int i = 15; i >= 0; i--) begin
      feedback = state[15] ^ data[i];
      state = {state[14:0], 1'b0};
      if (feedback)
        state = state ^ 16'h1021;
    end
    return state;
  endfunction

  // Forward case: received words, expectations and metadata
  class forward_case;
    string name;
    word_t rx[$];
    word_t fec[$];
    word_t byp[$];
    string meta[string];
    // Whole blocks found in the received stream at word granularity
    int block_first[$];
    bit block_is_fill[$];
    int block_data[$];
    int data_blocks;
    string error;

    function new(input string name);
      this.name = name;
      data_blocks = 0;
      error = "";
    endfunction

    // Read NAME.rx.hex, NAME.fec.hex, NAME.byp.hex and NAME.meta
    function automatic bit load(input string folder);
      int fd;
      string line;
      string key;
      string value;
      int split;
      if (read_words({folder, "/", name, ".rx.hex"}, rx) <= 0) begin
        error = {"cannot read ", folder, "/", name, ".rx.hex"};
        return 0;
      end
      if (read_words({folder, "/", name, ".fec.hex"}, fec) < 0) begin
        error = {"cannot read ", folder, "/", name, ".fec.hex"};
        return 0;
      end
      if (read_words({folder, "/", name, ".byp.hex"}, byp) < 0) begin
        error = {"cannot read ", folder, "/", name, ".byp.hex"};
        return 0;
      end
      if (fec.size() % BLOCK != 0 || byp.size() != fec.size()) begin
        error = $sformatf("%s: expectation sizes %0d and %0d are not equal whole blocks",
                          name, fec.size(), byp.size());
        return 0;
      end
      fd = $fopen({folder, "/", name, ".meta"}, "r");
      if (fd == 0) begin
        error = {"cannot read ", folder, "/", name, ".meta"};
        return 0;
      end
      while (!$feof(fd)) begin
        line = "";
        void'($fgets(line, fd));
        line = trim(line);
        if (is_comment(line))
          continue;
        split = 0;
        while (split < line.len() && line[split] != " " && line[split] != "\t")
          split++;
        if (split >= line.len())
          continue;
        key = line.substr(0, split - 1);
        value = trim(line.substr(split + 1, line.len() - 1));
        meta[key] = value;
      end
      $fclose(fd);
      return 1;
    endfunction

    // Metadata number, or a default where the key is missing
    function automatic int get(input string key, input int fallback);
      int value;
      if (!meta.exists(key))
        return fallback;
      if ($sscanf(meta[key], "%d", value) != 1)
        return fallback;
      return value;
    endfunction

    // Metadata text, or an empty string
    function automatic string text(input string key);
      if (!meta.exists(key))
        return "";
      return meta[key];
    endfunction

    // Cut an unslipped stream into whole blocks from its first block word,
    // and check the cadence and the block types against the metadata
    function automatic bit find_blocks(input word_t fill_word0, input logic [31:0] sync);
      int start;
      int blocks;
      string types;
      start = get("first_block_word", -1);
      blocks = get("blocks", -1);
      types = text("block_types");
      if (get("slip_bits", -1) != 0 || start < 0 || blocks <= 0) begin
        error = {name, ": not an unslipped case with first_block_word and blocks"};
        return 0;
      end
      if (start + blocks * BLOCK > rx.size() || types.len() != blocks) begin
        error = {name, ": blocks and block_types do not fit the stream"};
        return 0;
      end
      block_first.delete();
      block_is_fill.delete();
      block_data.delete();
      data_blocks = 0;
      for (int b = 0; b < blocks; b++) begin
        int first;
        first = start + b * BLOCK;
        if (rx[first][31:0] != sync) begin
          error = $sformatf("%s: block %0d has no sync field at word %0d", name, b, first);
          return 0;
        end
        block_first.push_back(first);
        if (rx[first] == fill_word0) begin
          block_is_fill.push_back(1'b1);
          block_data.push_back(-1);
        end else begin
          block_is_fill.push_back(1'b0);
          block_data.push_back(data_blocks);
          data_blocks++;
        end
        if ((types[b] == "F") != (rx[first] == fill_word0)) begin
          error = $sformatf("%s: block %0d type differs from block_types", name, b);
          return 0;
        end
      end
      if (data_blocks * BLOCK != fec.size()) begin
        error = $sformatf("%s: %0d data blocks in the stream, %0d in the expectation",
                          name, data_blocks, fec.size() / BLOCK);
        return 0;
      end
      return 1;
    endfunction

    // Index of the first data block, or -1
    function automatic int data_block_position(input int data_index);
      for (int b = 0; b < block_data.size(); b++)
        if (block_data[b] == data_index)
          return b;
      return -1;
    endfunction
  endclass

  // Back-channel file item: a word with its last flag, a gap or a reply end
  typedef struct {
    int kind;
    logic [16:0] value;
  } bc_item_t;

  localparam int BC_WORD = 0;
  localparam int BC_GAP = 1;
  localparam int BC_END = 2;

  // Read a back-channel file; return the item count or -1
  function automatic int read_bc(input string path, ref bc_item_t items[$]);
    int fd;
    string line;
    bc_item_t item;
    int count;
    logic [16:0] value;
    items.delete();
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      line = trim(line);
      if (is_comment(line))
        continue;
      if (line.len() >= 3 && line.substr(0, 2) == "gap") begin
        count = 0;
        if ($sscanf(line.substr(3, line.len() - 1), "%d", count) != 1) begin
          $fclose(fd);
          return -1;
        end
        item.kind = BC_GAP;
        item.value = 17'(count);
      end else if (line == "end") begin
        item.kind = BC_END;
        item.value = '0;
      end else begin
        if ($sscanf(line, "%h", value) != 1) begin
          $fclose(fd);
          return -1;
        end
        item.kind = BC_WORD;
        item.value = value;
      end
      items.push_back(item);
    end
    $fclose(fd);
    return items.size();
  endfunction

endpackage
