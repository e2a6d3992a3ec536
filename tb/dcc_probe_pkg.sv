package dcc_probe_pkg;

  typedef struct {
    real stamp;
    bit is_write;
    int slice;
    bit output_queue;
    int address;
  } access_t;

  access_t accesses [$];
  int placements [string];
  int unplaced;

  function automatic int find(string path, string word);
    for (int i = 0; i + word.len() <= path.len(); i++) begin
      if (path.substr(i, i + word.len() - 1) == word) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int placement(string path);
    int position;
    int slice;

    // a flattened netlist prefixes and escapes the instance names
    position = find(path, "u_slice");
    if (position < 0 || position + 7 >= path.len()) begin
      return -1;
    end
    slice = int'(path.getc(position + 7)) - 48;
    if (slice < 0 || slice > 3) begin
      return -1;
    end
    if (find(path, "u_output_queue") >= 0) begin
      return 2 * slice + 1;
    end
    if (find(path, "u_intake") >= 0) begin
      return 2 * slice;
    end
    return -1;
  endfunction

  // the four macros of one buffer report the same access, so keep one
  function automatic void note(real stamp, bit is_write, bit [6:0] address, string path);
    access_t access;
    int place;

    if (!placements.exists(path)) begin
      placements[path] = placement(path);
    end
    place = placements[path];
    if (place < 0) begin
      unplaced++;
      return;
    end
    access.slice = place / 2;
    access.output_queue = place[0];
    access.stamp = stamp;
    access.is_write = is_write;
    access.address = int'(address);

    for (int i = accesses.size() - 1; i >= 0 && accesses[i].stamp == stamp; i--) begin
      if (accesses[i].is_write == is_write && accesses[i].slice == access.slice &&
          accesses[i].output_queue == access.output_queue && accesses[i].address == int'(address)) begin
        return;
      end
    end
    accesses.push_back(access);
  endfunction

  function automatic void regfile_write(real stamp, bit [6:0] address, string path);
    note(stamp, 1, address, path);
  endfunction

  function automatic void regfile_read(real stamp, bit [6:0] address, string path);
    note(stamp, 0, address, path);
  endfunction

endpackage
