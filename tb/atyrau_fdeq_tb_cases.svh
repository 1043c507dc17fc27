  // case files
  localparam logic [31:0] NO_ENTRY = 32'hFFFF_FFFF;
  localparam int MAX_REGISTERS = 16;
  localparam int MAX_RESETS = 4;

  string case_name = "";
  int passes = 2;
  logic [31:0] stream_mem[MAX_LINES];
  int stream_lines = 0;
  logic [31:0] expected_mem[MAX_LLRS + MAX_BLOCKS];
  int expected_blocks = 0;
  int expected_first[MAX_BLOCKS];
  int expected_length[MAX_BLOCKS];
  int case_registers = 0;
  logic [6:0] case_register_address[MAX_REGISTERS];
  logic [15:0] case_register_value[MAX_REGISTERS];
  int case_resets = 0;
  real case_symbol_period = SYM_PERIOD;
  string reset_kind[MAX_RESETS];
  int reset_start[MAX_RESETS];
  int reset_length[MAX_RESETS];
  int reset_start_min[MAX_RESETS];
  int reset_start_max[MAX_RESETS];
  int reset_end_min[MAX_RESETS];
  int reset_end_max[MAX_RESETS];

  task automatic load_control(input string path);
    int file;
    int fields;
    int address;
    int value;
    string line;
    string word;
    string kind;
    int numbers[6];
    real period;
    case_registers = 0;
    case_resets = 0;
    case_symbol_period = SYM_PERIOD;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case %s: cannot read %s", case_name, path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      word = "";
      fields = $sscanf(line, "%s", word);
      if (word == "reg") begin
        fields = $sscanf(line, "reg %h %h", address, value);
        if (fields != 2 || case_registers >= MAX_REGISTERS) begin
          fail($sformatf("case %s: unreadable line in %s: %s", case_name, path, line));
          continue;
        end
        case_register_address[case_registers] = 7'(address);
        case_register_value[case_registers] = 16'(value);
        case_registers++;
      end else if (word == "reset") begin
        fields = $sscanf(line, "reset %s %d %d %d %d %d %d", kind, numbers[0], numbers[1], numbers[2], numbers[3], numbers[4], numbers[5]);
        if (fields != 7 || case_resets >= MAX_RESETS || !(kind inside {"chip", "capture", "datapath"})) begin
          fail($sformatf("case %s: unreadable line in %s: %s", case_name, path, line));
          continue;
        end
        reset_kind[case_resets] = kind;
        reset_start[case_resets] = numbers[0];
        reset_length[case_resets] = numbers[1];
        reset_start_min[case_resets] = numbers[2];
        reset_start_max[case_resets] = numbers[3];
        reset_end_min[case_resets] = numbers[4];
        reset_end_max[case_resets] = numbers[5];
        case_resets++;
      end else if (word == "symbol_ns") begin
        fields = $sscanf(line, "symbol_ns %f", period);
        if (fields != 1 || period <= 0.0) begin
          fail($sformatf("case %s: unreadable line in %s: %s", case_name, path, line));
          continue;
        end
        case_symbol_period = period;
      end else begin
        fail($sformatf("case %s: unreadable line in %s: %s", case_name, path, line));
      end
    end
    $fclose(file);
    if (case_registers == 0) begin
      fail($sformatf("case %s: no register settings in %s", case_name, path));
    end
  endtask

  task automatic load_case(input string name);
    string stem;
    int index;
    int total;
    case_name = name;
    stem = {"tests/cases/", name};
    foreach (stream_mem[i]) stream_mem[i] = NO_ENTRY;
    foreach (expected_mem[i]) expected_mem[i] = NO_ENTRY;
    $readmemh({stem, ".stim.hex"}, stream_mem);
    $readmemh({stem, $sformatf(".p%0d.llr", passes)}, expected_mem);
    load_control({stem, ".ctrl"});

    stream_lines = 0;
    while (stream_lines < MAX_LINES && stream_mem[stream_lines] !== NO_ENTRY) begin
      stream_lines++;
    end
    if (stream_lines == 0) begin
      fail($sformatf("case %s: no stimulus in %s.stim.hex", name, stem));
    end
    last_valid_line = -1;
    for (int line = 0; line < stream_lines; line++) begin
      if (stream_mem[line][21]) begin
        last_valid_line = line;
      end
    end

    expected_blocks = 0;
    index = 0;
    total = 0;
    while (index < MAX_LLRS + MAX_BLOCKS && expected_mem[index] !== NO_ENTRY && expected_blocks < MAX_BLOCKS) begin
      expected_length[expected_blocks] = int'(expected_mem[index]);
      expected_first[expected_blocks] = index + 1;
      if (expected_length[expected_blocks] > BLOCK_SYMBOLS) begin
        fail($sformatf("case %s: block %0d has %0d LLRs", name, expected_blocks, expected_length[expected_blocks]));
        break;
      end
      for (int llr = 0; llr < expected_length[expected_blocks]; llr++) begin
        if (expected_mem[index + 1 + llr] === NO_ENTRY || expected_mem[index + 1 + llr] > 32'h3FF) begin
          fail($sformatf("case %s: block %0d of the expected file ends early", name, expected_blocks));
          break;
        end
      end
      index += expected_length[expected_blocks] + 1;
      total += expected_length[expected_blocks];
      expected_blocks++;
    end
    if (expected_blocks == 0) begin
      fail($sformatf("case %s: no expected blocks in %s.p%0d.llr", name, stem, passes));
    end
    $display("case %s: %0d stimulus lines, %0d expected blocks, %0d LLRs, %0d resets", name, stream_lines, expected_blocks, total, case_resets);
    if (error_count > 0) begin
      finish_run();
    end
  endtask

  // end of the first blocks and their future symbols
  function automatic int lines_for_blocks(input int count);
    int symbols;
    int blocks;
    int future;
    logic previous;
    symbols = 0;
    blocks = 0;
    future = -1;
    previous = 1'b0;
    for (int line = 0; line < stream_lines; line++) begin
      if (stream_mem[line][21]) begin
        if (!previous) begin
          symbols = 0;
        end
        symbols++;
        if (future >= 0) begin
          future++;
          if (future == FUTURE_SYMBOLS) begin
            return line + 1;
          end
        end
        if (symbols % BLOCK_SYMBOLS == 0) begin
          blocks++;
          if (blocks == count) begin
            future = 0;
          end
        end
      end else if (previous && future >= 0) begin
        return line;
      end
      previous = stream_mem[line][21];
    end
    return stream_lines;
  endfunction

  function automatic int nonempty_blocks(input int first_block, input int count);
    int total;
    total = 0;
    for (int block = first_block; block < first_block + count && block < expected_blocks; block++) begin
      if (expected_length[block] > 0) begin
        total++;
      end
    end
    return total;
  endfunction
