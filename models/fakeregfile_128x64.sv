module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];

  // read port, registered; a read and a write of one row on the same edge return the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // Write port, bit mask active high. It is a plain always block because the bench preload below writes
  // mem as well.
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Bench preload, simulation only and off unless +preload names a file of instance, row and word lines.
  // The words land once rows 0 to 127 have been written on consecutive write edges, which only the
  // table initialization does, so that neither it nor the fill of a netlist simulation overwrites them.
  string preload_file;
  string instance_name;
  bit    preload_armed;
  int    rows_in_sequence;

  initial begin
    instance_name = $sformatf("%m");
    preload_armed = $value$plusargs("preload=%s", preload_file);
    rows_in_sequence = 0;
  end

  // Netlist simulations escape the flattened name and may prefix it (u_u_counter_table), so backslashes and
  // spaces are dropped and the name from the file need only end the instance name.
  function automatic bit named(string wanted);
    string here;
    int start;
    here = "";
    for (int i = 0; i < instance_name.len(); i++) begin
      if (instance_name[i] != "\\" && instance_name[i] != " ") here = $sformatf("%s%c", here, instance_name[i]);
    end
    start = here.len() - wanted.len();
    return start >= 0 && here.substr(start, here.len() - 1) == wanted;
  endfunction

  task automatic load_preload();
    int file;
    int loaded;
    string line;
    string name;
    int row;
    logic [63:0] word;
    file = $fopen(preload_file, "r");
    if (file == 0) begin
      $error("preload file %s cannot be opened", preload_file);
      return;
    end
    loaded = 0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s", name) != 1) begin
        continue;
      end else if ($sscanf(line, "%s %d %h", name, row, word) != 3 || row < 0 || row > 127) begin
        $error("preload file %s: line '%s' is not an instance, a row and a word", preload_file, line);
      end else if (named(name)) begin
        mem[row] <= word;
        loaded++;
      end
    end
    $fclose(file);
    if (loaded > 0) $display("preload: %0d words into %s", loaded, instance_name);
  endtask

  always @(posedge wclk) begin
    if (preload_armed && rows_in_sequence < 128) begin
      if (wen_in && waddr_in == 7'(rows_in_sequence)) begin
        rows_in_sequence++;
      end else begin
        rows_in_sequence = (wen_in && waddr_in == '0) ? 1 : 0;
      end
    end
  end

  // A gated write clock has no edge after the last initialization write until a context writes, so
  // the words land on the falling edge that ends that write.
  always @(negedge wclk) begin
    if (preload_armed && rows_in_sequence == 128) begin
      preload_armed = 0;
      load_preload();
    end
  end

endmodule
