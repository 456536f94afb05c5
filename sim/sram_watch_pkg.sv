// Writes of the register file models, as the testbench reads them
package sram_watch_pkg;

  typedef struct {
    int unsigned instance_number;
    logic [5:0] address;
    logic [63:0] data;
  } write_t;

  // Instance paths, in the order the models enrolled
  string instances [$];

  // Writes are kept only once a bench starts watching, so that benches
  // which never read them do not collect them.
  bit watching = 1'b0;
  write_t writes [$];

  function automatic int unsigned enroll(string path);
    instances.push_back(path);
    return instances.size() - 1;
  endfunction

  function automatic void note_write(int unsigned instance_number, logic [5:0] address, logic [63:0] data);
    write_t write;
    if (!watching) begin
      return;
    end
    write.instance_number = instance_number;
    write.address = address;
    write.data = data;
    writes.push_back(write);
  endfunction

endpackage
