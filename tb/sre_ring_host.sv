// Register ring around the engine: host accesses, traffic for other nodes, packet checks
module sre_ring_host (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic        ring_in_resp,
  output logic        ring_in_write,
  output logic [15:0] ring_in_addr,
  output logic [31:0] ring_in_data,
  output logic [1:0]  ring_in_status,
  input  logic        ring_out_valid,
  input  logic        ring_out_resp,
  input  logic        ring_out_write,
  input  logic [15:0] ring_out_addr,
  input  logic [31:0] ring_out_data,
  input  logic [1:0]  ring_out_status
);

  timeunit 1ns;
  timeprecision 1ps;

  import sre_tb_pkg::*;

  localparam bit [7:0] NODE = 8'h20;
  localparam int BUSY_RETRIES = 400;

  typedef struct packed {
    bit valid;
    bit resp;
    bit write;
    bit [15:0] addr;
    bit [31:0] data;
    bit [1:0] status;
  } packet_t;

  typedef struct {
    packet_t packet;
    bit through;
    bit request;
    int id;
    int epoch;
    bit settled;
    bit expect_busy;
  } slot_t;

  typedef struct {
    int id;
    bit write;
    bit [15:0] addr;
    int epoch;
    bit settled;
  } open_t;

  typedef struct {
    int id;
    packet_t packet;
  } answer_t;

  slot_t send_queue[$];
  slot_t history[2];
  open_t open_requests[$];
  answer_t answers[$];
  bit traffic;
  bit flood;
  int epoch;
  int edges_since_release;
  int next_id;
  sre_random random;

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(seed + 77);
    history[0].packet = '0;
    history[1].packet = '0;
  end

  always @(negedge ring_rst_n)
    epoch++;

  function automatic packet_t packet_of_ports();
    return {ring_out_valid, ring_out_resp, ring_out_write, ring_out_addr, ring_out_data,
            ring_out_status};
  endfunction

  function automatic packet_t random_through();
    packet_t packet = 53'({random.next(), random.next()});
    packet.valid = 1'b1;
    if (!packet.resp && packet.addr[15:8] == NODE)
      packet.addr[15:8] = NODE + 8'd1;
    return packet;
  endfunction

  // node answers: match them to the host's open requests
  function automatic void take_answer(packet_t packet, slot_t sent);
    int found = -1;
    foreach (open_requests[slot])
      if (found < 0 && open_requests[slot].write == packet.write && open_requests[slot].addr == packet.addr)
        found = slot;
    if (found < 0) begin
      fail($sformatf("ring answer with no request: write %0d addr %04h status %0d", packet.write,
                     packet.addr, packet.status));
      return;
    end
    if (open_requests[found].epoch != epoch)
      fail($sformatf("ring answer to addr %04h whose request came before a ring reset", packet.addr));
    if (packet.status == 2'd3)
      fail($sformatf("ring answer to addr %04h has status 3", packet.addr));
    if (packet.write && packet.data != 0)
      fail($sformatf("ring answer to a write of addr %04h carries data %08h", packet.addr, packet.data));
    if (sent.request && sent.expect_busy && sent.id != open_requests[found].id)
      fail($sformatf("request to addr %04h during an open access got no BUSY in its own slot",
                     sent.packet.addr));
    if (sent.request && sent.expect_busy && sent.id == open_requests[found].id && packet.status != 2'd1)
      fail($sformatf("request to addr %04h during an open access answered %0d", packet.addr,
                     packet.status));
    answers.push_back('{open_requests[found].id, packet});
    open_requests.delete(found);
  endfunction

  logic first_edge_done = 1'b0;

  always @(posedge ring_clk)
    first_edge_done <= 1'b1;

  always @(posedge ring_clk) begin
    automatic packet_t seen = packet_of_ports();
    automatic slot_t sent = history[1];
    slot_t drive;

    // what left the node in this slot
    if (!ring_rst_n) begin
      // From a random start the reset acts only at the first ring edge of
      // the run, so the slot of that edge is not judged.
      if (seen.valid && first_edge_done)
        fail("ring_out_valid during ring reset");
    end else if (sent.through && sent.epoch == epoch && sent.settled) begin
      if (seen != sent.packet)
        fail($sformatf("ring packet %h for another node came out as %h", sent.packet, seen));
    end else if (seen.valid) begin
      if (!seen.resp || seen.addr[15:8] != NODE)
        fail($sformatf("ring packet %h came out of an empty or taken slot", seen));
      else
        take_answer(seen, sent);
    end else if (sent.request && sent.expect_busy) begin
      fail($sformatf("request to addr %04h during an open access got no BUSY in its own slot",
                     sent.packet.addr));
    end

    // what enters in this slot
    edges_since_release = ring_rst_n ? edges_since_release + 1 : 0;
    drive.packet = 53'({random.next(), random.next()});
    drive.packet.valid = 1'b0;
    drive.through = 0;
    drive.request = 0;
    drive.epoch = epoch;
    drive.settled = ring_rst_n && edges_since_release >= 4;
    drive.expect_busy = 0;
    if (send_queue.size() > 0) begin
      drive = send_queue.pop_front();
      drive.epoch = epoch;
      drive.settled = ring_rst_n && edges_since_release >= 4;

      // The node cannot have answered a request from the previous slot yet, so this one must be
      // answered BUSY in its own slot.
      drive.expect_busy = drive.settled && history[0].request && history[0].settled &&
                          history[0].epoch == epoch;
      open_requests.push_back('{drive.id, drive.packet.write, drive.packet.addr, epoch, drive.settled});
    end else if (ring_rst_n && (flood || (traffic && random.chance(30)))) begin
      drive.packet = random_through();
      drive.through = 1;
    end
    {ring_in_valid, ring_in_resp, ring_in_write, ring_in_addr, ring_in_data, ring_in_status}
      <= drive.packet;
    history[1] = history[0];
    history[0] = drive;
  end

  // One access; answered is 0 when no answer came within the time-out
  task automatic access(input bit write, input bit [7:0] byte_address, input bit [31:0] data,
                        input int timeout_edges, output bit answered, output bit [1:0] status,
                        output bit [31:0] read_data);
    slot_t slot;
    int id = next_id++;
    slot.packet = {1'b1, 1'b0, write, NODE, byte_address, write ? data : random.next(), 2'(random.next())};
    slot.through = 0;
    slot.request = 1;
    slot.id = id;
    send_queue.push_back(slot);
    answered = 0;
    status = 0;
    read_data = 0;
    for (int edge_count = 0; edge_count < timeout_edges && !answered; edge_count++) begin
      @(posedge ring_clk);
      #1;
      foreach (answers[index])
        if (!answered && answers[index].id == id) begin
          answered = 1;
          status = answers[index].packet.status;
          read_data = answers[index].packet.data;
          answers.delete(index);
        end
    end
    if (!answered)
      foreach (open_requests[index])
        if (open_requests[index].id == id)
          open_requests.delete(index);
  endtask

  task automatic register_access(input bit write, input int index, input bit [31:0] data,
                                 output bit [31:0] read_data, output bit [1:0] status);
    bit answered;
    for (int attempt = 0; attempt < BUSY_RETRIES; attempt++) begin
      access(write, 8'(index << 2), data, 200, answered, status, read_data);
      if (!answered) begin
        fail($sformatf("no ring answer to %s of register %02h", write ? "write" : "read", index));
        return;
      end
      if (status != 2'd1)
        return;
      repeat (4) @(posedge ring_clk);
    end
    fail($sformatf("register %02h stayed BUSY", index));
  endtask

  task automatic write_register(input int index, input bit [31:0] data);
    bit [31:0] read_data;
    bit [1:0] status;
    register_access(1'b1, index, data, read_data, status);
    if (status != 2'd0)
      fail($sformatf("write of register %02h answered status %0d", index, status));
  endtask

  localparam int STATUS_INDEX = 'h02;

  // STATUS[0] falls only after the last line has been issued, so no AXI read
  // can still be open when it reads 0. The testbench top judges the same
  // reads against the lines left for the display.
  task automatic read_register(input int index, output bit [31:0] data);
    bit [1:0] status;
    register_access(1'b0, index, 0, data, status);
    if (status != 2'd0)
      fail($sformatf("read of register %02h answered status %0d", index, status));
    if (index == STATUS_INDEX && status == 2'd0 && !data[0]) begin
      if (axi_outstanding != 0)
        fail($sformatf("STATUS reads %08h with %0d AXI bursts open", data, axi_outstanding));
      idle_status_beats.push_back(beats_seen);
    end
  endtask

  task automatic expect_register(input int index, input bit [31:0] expected, input string name);
    bit [31:0] data;
    read_register(index, data);
    if (data !== expected)
      fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
  endtask

endmodule
