package rtx_tb_probe;

  localparam int MAX_BANKS = 16;

  // core clock edges since time 0, advanced by the bench with a non-blocking assignment
  longint cycle = 0;

  int bank_count = 0;
  string bank_path [MAX_BANKS];
  int bank_kind [MAX_BANKS];
  int unknown_banks = 0;
  longint queue_accesses = 0;
  int collisions = 0;

  localparam int KIND_QUEUE = 1;
  localparam int KIND_FRAME = 2;

  // frame-bank accesses waiting for the bench
  int log_bank [$];
  bit log_write [$];
  int log_port [$];
  int log_addr [$];
  bit [31:0] log_data [$];
  bit [3:0] log_mask [$];
  longint log_cycle [$];

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic int register_bank(string path);
    int id;
    id = bank_count;
    if (id >= MAX_BANKS) begin
      unknown_banks++;
      return MAX_BANKS - 1;
    end
    bank_count++;
    bank_path[id] = path;
    if (contains(path, "u_fbuf"))
      bank_kind[id] = KIND_FRAME;
    else if (contains(path, "u_queue"))
      bank_kind[id] = KIND_QUEUE;
    else begin
      bank_kind[id] = 0;
      unknown_banks++;
    end
    return id;
  endfunction

  function automatic void record(int bank, int port, bit write, int addr, bit [31:0] data, bit [3:0] mask);
    if (bank_kind[bank] != KIND_FRAME) begin
      queue_accesses++;
      return;
    end
    log_bank.push_back(bank);
    log_port.push_back(port);
    log_write.push_back(write);
    log_addr.push_back(addr);
    log_data.push_back(data);
    log_mask.push_back(mask);
    log_cycle.push_back(cycle);
  endfunction

  function automatic void collision(int bank, int addr);
    collisions++;
  endfunction

endpackage
