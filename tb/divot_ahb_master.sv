`timescale 1ns/1ps

module divot_ahb_master (
  input  wire        hclk,
  output wire        hresetn,
  output reg         ahb_hsel,
  output reg  [11:0] ahb_haddr,
  output reg  [1:0]  ahb_htrans,
  output reg         ahb_hwrite,
  output reg  [2:0]  ahb_hsize,
  output reg  [31:0] ahb_hwdata,
  output wire        ahb_hready,
  input  wire        ahb_hreadyout,
  input  wire [31:0] ahb_hrdata,
  input  wire        ahb_hresp
);

  import divot_bench_pkg::*;

  typedef enum int {NOBODY = 0, DIVOT = 1, OTHER = 2, DIVOT_IDLE = 3} owner_t;

  // The bus HREADY comes from whichever slave owns the data phase; the other
  // slave inserts wait states of its own while the address phase of a
  // transfer to this block waits on the bus.
  owner_t       address_owner = NOBODY;
  ahb_request_t address_request;
  owner_t       data_owner = NOBODY;
  ahb_request_t data_request;
  longint       address_start = 0;
  longint       data_start = 0;
  int           other_wait_left = 0;
  reg           hresetn_q = 0;
  reg [1:0]     owner_q = 0;
  reg           other_ready_q = 1;
  int unsigned  random_state = 32'h31415927;

  assign hresetn = hresetn_q & ~hresetn_cut;
  assign ahb_hready = (owner_q == 2'd2) ? other_ready_q :
                      (owner_q == 2'd1 || owner_q == 2'd3) ? ahb_hreadyout : 1'b1;

  initial begin
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 0;
    ahb_hwdata = 0;
    address_request = '{default: 0};
    data_request = '{default: 0};
  end

  function automatic void finish(ahb_request_t request, ahb_outcome_t outcome, int unsigned data,
                                 longint start);
    ahb_response_t response;
    response.outcome = outcome;
    response.data = data;
    response.start_cycle = start;
    response.end_cycle = cycle;
    ahb_responses[request.number] = response;
    ahb_transfers++;
    note_progress();
  endfunction

  task automatic drive_next_address();
    if (ahb_queue.size() > 0 && !chance(random_state, ahb_idle_percent)) begin
      address_request = ahb_queue.pop_front();
      address_start = cycle;
      address_owner = address_request.other_slave ? OTHER : DIVOT;
      ahb_hsel <= !address_request.other_slave;
      ahb_haddr <= address_request.address[11:0];
      ahb_htrans <= 2'b10;
      ahb_hwrite <= address_request.write;
      ahb_hsize <= address_request.size[2:0];
    end else begin
      bit selected;
      selected = chance(random_state, 50);
      address_owner = selected ? DIVOT_IDLE : NOBODY;
      ahb_hsel <= selected;
      ahb_haddr <= next_random(random_state);
      ahb_htrans <= 2'b00;
      ahb_hwrite <= next_random(random_state) % 2;
      ahb_hsize <= 3'd2;
    end
  endtask

  always @(posedge hclk) begin
    if (fabric_reset_left > 0) begin

      // reset: abandon whatever is on the bus
      if (address_owner == DIVOT || address_owner == OTHER)
        finish(address_request, AHB_ABANDONED, 0, address_start);
      if (data_owner == DIVOT || data_owner == OTHER)
        finish(data_request, AHB_ABANDONED, 0, data_start);
      address_owner = NOBODY;
      data_owner = NOBODY;
      other_wait_left = 0;
      fabric_reset_left--;
      hresetn_q <= 0;
      ahb_hsel <= 0;
      ahb_htrans <= 2'b00;
      owner_q <= 0;
      other_ready_q <= 1;
      if (fabric_reset_left == 0) begin
        hresetn_cut = 0;
        hresetn_q <= 1;
        drive_next_address();
      end
    end else if (ahb_hready) begin

      // the data phase ends and the address phase moves on
      if (data_owner == DIVOT)
        finish(data_request, ahb_hresp ? AHB_ERROR : AHB_OKAY, ahb_hrdata, data_start);
      if (data_owner == OTHER)
        finish(data_request, AHB_OKAY, 0, data_start);
      if (data_owner == DIVOT_IDLE && ahb_hresp)
        fail("ERROR response to an IDLE transfer");
      data_owner = address_owner;
      data_request = address_request;
      data_start = address_start;
      if (data_owner == DIVOT)
        ahb_capture_cycles[data_request.number] = cycle;
      if (data_owner == OTHER)
        other_wait_left = random_range(random_state, 0, other_wait_max);
      else
        other_wait_left = 0;
      ahb_hwdata <= (data_owner == DIVOT || data_owner == OTHER) && data_request.write
                    ? data_request.data : next_random(random_state);
      owner_q <= data_owner[1:0];
      other_ready_q <= other_wait_left == 0;
      drive_next_address();
    end else begin

      // wait state; an IDLE transfer gets none
      if (data_owner == DIVOT_IDLE)
        fail("wait state in the data phase of an IDLE transfer");
      if (data_owner == OTHER && other_wait_left > 0)
        other_wait_left--;
      other_ready_q <= other_wait_left == 0;
    end
  end

endmodule
