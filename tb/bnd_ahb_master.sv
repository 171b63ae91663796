module bnd_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  import bnd_model_pkg::*;

  localparam real HCLK_NS = 2.5;
  localparam int WAIT_LIMIT = 8;            // every wait ends within 8 hclk cycles

  typedef struct {
    int id;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0] size;
  } request_t;

  typedef struct {
    logic [31:0] data;
    bit error;
    bit aborted;
    real start;
    real finish;
  } result_t;

  request_t requests[$];
  result_t results[int];
  int next_id = 1;

  request_t address_phase;
  bit address_valid = 0;
  request_t data_phase;
  bit data_valid = 0;
  int wait_cycles = 0;
  bit error_first = 0;
  int reset_edges = 0;
  int run_edges = 0;
  int transfers = 0;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'b010;
    hwdata = '0;
  end

  function automatic void finish(request_t r, logic [31:0] data, bit error, bit aborted);
    result_t x;
    x = results[r.id];
    x.data = data;
    x.error = error;
    x.aborted = aborted;
    x.finish = $realtime;
    results[r.id] = x;
  endfunction

  always @(posedge hclk) begin
    scoreboard.now_ns = $realtime;
    if (!hresetn) begin
      // the master is reset with the slave: outstanding transfers are abandoned
      if (data_valid) finish(data_phase, '0, 0, 1);
      if (address_valid) finish(address_phase, '0, 0, 1);
      data_valid = 0;
      address_valid = 0;
      error_first = 0;
      wait_cycles = 0;
      reset_edges++;
      run_edges = 0;
      if (reset_edges >= 3 && hreadyout !== 1'b0) begin
        scoreboard.error("hreadyout is high while hresetn is asserted");
      end
    end else begin
      reset_edges = 0;
      run_edges++;
      if (hreadyout) begin
        if (data_valid) begin
          if (hresp && !error_first) begin
            scoreboard.error($sformatf("AHB error response to 0x%03x lasted one cycle", data_phase.address));
          end
          if (!data_phase.write && data_phase.address < 12'h100 && wait_cycles > 0 && !hresp && run_edges > 3) begin
            scoreboard.error($sformatf("AHB read of 0x%03x took %0d wait states", data_phase.address, wait_cycles));
          end
          finish(data_phase, hrdata, hresp, 0);
          transfers++;
        end else if (run_edges > 3 && hresp) begin
          scoreboard.error("hresp high with no transfer in its data phase");
        end
        error_first = 0;
        wait_cycles = 0;
        data_valid = address_valid;
        data_phase = address_phase;
        address_valid = 0;
      end else begin
        if (run_edges > 3 && !data_valid) begin
          scoreboard.error("hreadyout low with no transfer in its data phase");
        end
        if (error_first) begin
          scoreboard.error($sformatf("AHB error response to 0x%03x not completed in its second cycle", data_phase.address));
        end
        error_first = hresp;
        wait_cycles++;
        if (wait_cycles == WAIT_LIMIT + 1) begin
          scoreboard.error($sformatf("AHB transfer to 0x%03x waited %0d cycles", data_phase.address, WAIT_LIMIT));
        end
      end
      if (!address_valid && requests.size() > 0) begin
        address_phase = requests.pop_front();
        address_valid = 1;
        results[address_phase.id].start = $realtime;
      end
    end

    // drive after the edge
    #(HCLK_NS / 4.0);
    hsel = address_valid;
    htrans = address_valid ? 2'b10 : 2'b00;
    haddr = address_valid ? address_phase.address : 12'h000;
    hwrite = address_valid && address_phase.write;
    hsize = address_phase.size;
    if (data_valid && data_phase.write) begin
      hwdata = data_phase.data;
    end
  end

  // TRANSFERS
  function automatic int post(bit write, logic [11:0] address, logic [31:0] data);
    request_t r;
    result_t x;
    r.id = next_id++;
    r.write = write;
    r.address = address;
    r.data = data;
    // hsize is not decoded, so it varies
    r.size = 3'(next_id % 3);
    x = '{default: 0};
    x.finish = -1.0;
    results[r.id] = x;
    requests.push_back(r);
    return r.id;
  endfunction

  task automatic collect(int id, output logic [31:0] data, output bit error, output bit aborted);
    while (results[id].finish < 0.0) begin
      @(posedge hclk);
    end
    data = results[id].data;
    error = results[id].error;
    aborted = results[id].aborted;
    results.delete(id);
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    int id;
    id = post(0, address, '0);
    collect(id, data, error, aborted);
    if (aborted) begin
      error = 1;
    end
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data, output bit error);
    bit aborted;
    logic [31:0] unused;
    int id;
    id = post(1, address, data);
    collect(id, unused, error, aborted);
    if (aborted) begin
      error = 1;
    end
  endtask

  function automatic bit busy();
    return requests.size() > 0 || address_valid || data_valid;
  endfunction

  // Requests still queued are dropped with their results. The reset edge counts follow hresetn.
  function automatic void restart();
    requests.delete();
    results.delete();
    next_id = 1;
    address_valid = 0;
    data_valid = 0;
    wait_cycles = 0;
    error_first = 0;
    transfers = 0;
    hsel = 0;
    htrans = 2'b00;
    haddr = '0;
    hwrite = 0;
  endfunction

endmodule
