`timescale 1ns/1ps

package d2d_ref_model;

  // SIZES
  localparam int MODULES = 4;
  localparam int LANES = 68;
  localparam int GROUP_LANES = 17;
  localparam int WINDOW = 32;
  localparam int QUEUE_FLITS = 32;

  typedef logic [2047:0] flit_t;
  typedef logic [255:0] beat_t;

  // FLIT FORMAT
  localparam logic [1:0] TYPE_NOP = 2'd0;
  localparam logic [1:0] TYPE_DATA = 2'd1;
  localparam logic [7:0] PAYLOAD_MAGIC = 8'hD2;

  // SIDEBAND OPCODES
  localparam logic [7:0] SB_LINK_RESET = 8'h10;
  localparam logic [7:0] SB_RETRAIN = 8'h11;
  localparam logic [7:0] SB_TEST_DONE = 8'h12;
  localparam logic [7:0] SB_DESKEW_DONE = 8'h13;
  localparam logic [7:0] SB_LOCKED = 8'h14;
  localparam logic [7:0] SB_SLEEP_REQ = 8'h20;
  localparam logic [7:0] SB_SLEEP_ACK = 8'h21;
  localparam logic [7:0] SB_SLEEP_NAK = 8'h22;
  localparam logic [7:0] SB_WAKE_REQ = 8'h23;
  localparam logic [7:0] SB_WAKE_ACK = 8'h24;

  // TOP REGISTERS
  localparam logic [31:0] REG_ID = 32'h000;
  localparam logic [31:0] REG_SOFT_RESET = 32'h004;
  localparam logic [31:0] REG_PM_CTRL = 32'h008;
  localparam logic [31:0] REG_PM_WAKE = 32'h00C;
  localparam logic [31:0] REG_IDLE_THRESHOLD = 32'h010;
  localparam logic [31:0] REG_PM_STATUS = 32'h014;
  localparam logic [31:0] REG_QUEUE_STATUS = 32'h018;
  localparam logic [31:0] REG_SB_DROPPED = 32'h01C;
  localparam logic [31:0] ID_VALUE = 32'hD2D0_0001;

  // MODULE REGISTER INDICES
  localparam int LINK_CTRL = 0;
  localparam int REPLAY_TIMEOUT = 1;
  localparam int LINK_STATUS = 2;
  localparam int RX_REPAIR_MAP = 3;
  localparam int TX_REPAIR_MAP = 4;
  localparam int LOST_FLITS = 5;
  localparam int CRC_ERRORS = 6;
  localparam int NAKS_SENT = 7;
  localparam int NAKS_RECEIVED = 8;
  localparam int REPLAYS = 9;
  localparam int FLITS_SENT = 10;
  localparam int FLITS_RECEIVED = 11;
  localparam int RETRAINS = 12;
  localparam int DUPLICATES = 13;
  localparam int LANE_ERRORS = 128;

  localparam logic [19:0] MAP_NO_REPAIR = {5'd8, 5'd8, 5'd8, 5'd8};

  // REGISTER TIMING
  // Cycles after an AHB address phase: the end of the cycle in which a write
  // lands, and the cycle whose value a read returns. A module access passes
  // the top's register stage once each way, so it lands and reads in a+7
  // (Fleabane-D2D interface, Register timing and Register bus).
  localparam int TOP_WRITE_CYCLE = 2;
  localparam int TOP_READ_CYCLE = 1;
  localparam int MODULE_WRITE_CYCLE = 7;
  localparam int MODULE_READ_CYCLE = 7;
  // Wait states of a data phase. A module access takes 11, also to a
  // sleeping module (Fleabane-D2D interface, AHB-Lite slave and Requests
  // that meet). ERROR takes one OKAY wait state and the first ERROR cycle.
  localparam int TOP_WAIT_STATES = 2;
  localparam int MODULE_WAIT_STATES = 11;
  localparam int ERROR_WAIT_STATES = 2;
  // Cycles from an event at the pins to the end of the cycle that counts it
  localparam int DROP_COUNT_DELAY = 3;        // message at phy<m>_sb_rx
  localparam int FLIT_COUNT_DELAY = 4;        // beat 7 on rx_lane of the latest lane

  function automatic logic [31:0] module_address(int module_index, int register_index);
    return 32'h400 * (module_index + 1) + 4 * register_index;
  endfunction

  // CRC-16 0x8005, MSB first, initial 0xFFFF
  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {data, 8'h00};
    for (int i = 0; i < 8; i++) begin
      if (value[15])
        value = {value[14:0], 1'b0} ^ 16'h8005;
      else
        value = {value[14:0], 1'b0};
    end
    return value;
  endfunction

  class crc_table;
    logic [15:0] entry [256];

    function new();
      for (int i = 0; i < 256; i++)
        entry[i] = crc16_byte(16'h0000, 8'(i));
    endfunction

    function logic [15:0] span(flit_t flit, int first, int last);
      logic [15:0] crc;
      crc = 16'hFFFF;
      for (int b = first; b <= last; b++)
        crc = {crc[7:0], 8'h00} ^ entry[crc[15:8] ^ flit[8*b +: 8]];
      return crc;
    endfunction

    function bit check_half(flit_t flit, int half);
      int first;
      first = 128 * half;
      return span(flit, first, first + 125) == {flit[8*(first+126) +: 8], flit[8*(first+127) +: 8]};
    endfunction
  endclass

  function automatic logic [7:0] flit_byte(flit_t flit, int index);
    return flit[8*index +: 8];
  endfunction

  // Bytes the adapter owns are delivered as zero.
  function automatic flit_t delivered_form(flit_t flit);
    flit_t result;
    result = flit;
    result[31:0] = '0;
    result[8*126 +: 16] = '0;
    result[8*254 +: 16] = '0;
    return result;
  endfunction

  function automatic int payload_serial(flit_t flit);
    return {flit[8*7 +: 8], flit[8*6 +: 8]};
  endfunction

  function automatic int payload_stream(flit_t flit);
    return flit[8*5 +: 8];
  endfunction

  function automatic bit payload_marked(flit_t flit);
    return flit[8*4 +: 8] == PAYLOAD_MAGIC;
  endfunction

  // LANE MAPPING
  // Physical lane carrying logical lane of a group for a 5-bit repair entry.
  function automatic int repair_position(int logical, int failed);
    int position;
    position = (logical < 8) ? logical : logical + 1;
    if (failed < 8 && logical >= failed && logical < 8)
      position = logical + 1;
    if (failed > 8 && failed <= 16 && logical >= 8 && logical + 1 <= failed)
      position = logical;
    return position;
  endfunction

  function automatic int physical_lane(int logical_lane, logic [19:0] map);
    int group;
    group = logical_lane / 16;
    return GROUP_LANES * group + repair_position(logical_lane % 16, int'(map[5*group +: 5]));
  endfunction

  function automatic logic [19:0] expected_map(bit dead [LANES]);
    logic [19:0] map;
    int count;
    map = MAP_NO_REPAIR;
    for (int group = 0; group < 4; group++) begin
      count = 0;
      for (int position = 0; position < GROUP_LANES; position++) begin
        if (dead[GROUP_LANES*group + position]) begin
          count++;
          map[5*group +: 5] = 5'(position);
        end
      end
      if (count == 0)
        map[5*group +: 5] = 5'd8;
    end
    return map;
  endfunction

  // ERROR LOG
  class reporter;
    int errors;
    int notes;
    string first [$];

    function void fail(longint cycle, string text);
      errors++;
      if (first.size() < 12)
        first.push_back($sformatf("cycle %0d: %s", cycle, text));
      if (errors <= 40)
        $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    function void note(longint cycle, string text);
      notes++;
      $display("NOTE cycle %0d: %s", cycle, text);
    endfunction
  endclass

  // STREAM SCOREBOARD
  // One stream per sending module. Flits are kept in acceptance order. A flit
  // that was accepted before a reset of either end may be missing from the
  // delivered sequence; every other flit is delivered once and in order.
  class stream_model;
    int index;
    string name;
    reporter log;
    int next_serial;
    flit_t pending_flit [$];
    int pending_serial [$];
    bit pending_lossable [$];
    longint pending_cycle [$];
    longint accept_cycle [int];
    longint deliver_cycle [int];
    int accepted;
    int delivered;
    int lost;
    int last_serial;

    function new(int index_value, reporter log_value);
      index = index_value;
      log = log_value;
      name = $sformatf("stream %0d->%0d", index, index ^ 1);
      last_serial = -1;
    endfunction

    function flit_t build();
      flit_t flit;
      for (int word = 0; word < 64; word++)
        flit[32*word +: 32] = $urandom;
      flit[8*4 +: 8] = PAYLOAD_MAGIC;
      flit[8*5 +: 8] = 8'(index);
      flit[8*6 +: 16] = 16'(next_serial);
      next_serial++;
      return flit;
    endfunction

    function void accept(flit_t flit, longint cycle);
      pending_flit.push_back(delivered_form(flit));
      pending_serial.push_back(payload_serial(flit));
      pending_lossable.push_back(1'b0);
      pending_cycle.push_back(cycle);
      accept_cycle[payload_serial(flit)] = cycle;
      accepted++;
    endfunction

    function void reset_event();
      foreach (pending_lossable[i])
        pending_lossable[i] = 1'b1;
    endfunction

    function int required();
      int count;
      foreach (pending_lossable[i])
        if (!pending_lossable[i])
          count++;
      return count;
    endfunction

    function int first_difference(flit_t a, flit_t b);
      for (int i = 0; i < 256; i++)
        if (a[8*i +: 8] !== b[8*i +: 8])
          return i;
      return -1;
    endfunction

    function void drop_front(int count);
      repeat (count) begin
        void'(pending_flit.pop_front());
        void'(pending_serial.pop_front());
        void'(pending_lossable.pop_front());
        void'(pending_cycle.pop_front());
      end
    endfunction

    function void deliver(flit_t flit, longint cycle);
      int found;
      int serial;
      int byte_index;
      found = -1;
      for (int i = 0; i < pending_flit.size(); i++) begin
        if (pending_flit[i] === flit) begin
          found = i;
          break;
        end
      end
      if (found >= 0) begin
        for (int i = 0; i < found; i++) begin
          if (!pending_lossable[i])
            log.fail(cycle, $sformatf("%s: flit %0d skipped (accepted at cycle %0d, no reset since), flit %0d delivered",
                                      name, pending_serial[i], pending_cycle[i], pending_serial[found]));
          else
            lost++;
        end
        drop_front(found + 1);
        delivered++;
        last_serial = payload_serial(flit);
        deliver_cycle[last_serial] = cycle;
        return;
      end
      serial = payload_serial(flit);
      if (!payload_marked(flit) || payload_stream(flit) != index) begin
        log.fail(cycle, $sformatf("%s: delivered flit is not from this stream (bytes 4-7 %h), next expected %0d",
                                  name, flit[8*4 +: 32], pending_serial.size() ? pending_serial[0] : -1));
        return;
      end
      if (serial <= last_serial) begin
        log.fail(cycle, $sformatf("%s: flit %0d delivered again or out of order (last delivered %0d)", name, serial, last_serial));
        return;
      end
      for (int i = 0; i < pending_serial.size(); i++) begin
        if (pending_serial[i] == serial) begin
          byte_index = first_difference(pending_flit[i], flit);
          log.fail(cycle, $sformatf("%s: flit %0d corrupt, byte %0d expected %h got %h", name, serial, byte_index,
                                    flit_byte(pending_flit[i], byte_index), flit_byte(flit, byte_index)));
          drop_front(i + 1);
          last_serial = serial;
          return;
        end
      end
      log.fail(cycle, $sformatf("%s: flit %0d delivered but never accepted", name, serial));
    endfunction

    function void final_check(longint cycle);
      if (required() > 0)
        log.fail(cycle, $sformatf("%s: %0d flits never delivered, first %0d accepted at cycle %0d",
                                  name, required(), pending_serial[0], pending_cycle[0]));
    endfunction
  endclass

  // REGISTER MODEL
  class register_model;
    logic [31:0] soft_reset;
    logic [31:0] pm_ctrl;
    logic [31:0] idle_threshold;
    logic [31:0] link_ctrl [MODULES];
    logic [31:0] replay_timeout [MODULES];

    function new();
      chip_reset();
    endfunction

    function void chip_reset();
      soft_reset = 0;
      pm_ctrl = 0;
      idle_threshold = 32'h0100;
      for (int m = 0; m < MODULES; m++)
        module_reset(m);
    endfunction

    function void module_reset(int m);
      link_ctrl[m] = 32'h0000_0800;
      replay_timeout[m] = 32'd512;
    endfunction

    function int module_of(logic [31:0] address);
      if (address >= 32'h400 && address < 32'h400 * (MODULES + 1))
        return address / 32'h400 - 1;
      return -1;
    endfunction

    // An access errors for a non-word size or a module held in soft reset.
    function bit access_error(logic [31:0] address, logic [2:0] size);
      int m;
      if (size != 3'b010)
        return 1;
      m = module_of(address);
      return m >= 0 && soft_reset[m];
    endfunction

    function void write(logic [31:0] address, logic [31:0] data, logic [2:0] size);
      int m;
      int index;
      if (access_error(address, size))
        return;
      m = module_of(address);
      if (m < 0) begin
        case (address)
          REG_SOFT_RESET: soft_reset = data & 32'hF;
          REG_PM_CTRL: pm_ctrl = data & 32'hF;
          REG_IDLE_THRESHOLD: idle_threshold = data & 32'hFFFF;
          default: ;
        endcase
        return;
      end
      index = (address % 32'h400) / 4;
      if (index == LINK_CTRL)
        link_ctrl[m] = data & 32'hFF00;
      if (index == REPLAY_TIMEOUT)
        replay_timeout[m] = data & 32'hFFFF;
    endfunction

    // Predicted read value and the bits the prediction fixes.
    function void predict(logic [31:0] address, output logic [31:0] value, output logic [31:0] mask);
      int m;
      int index;
      value = 0;
      mask = 0;
      m = module_of(address);
      if (m < 0) begin
        case (address)
          REG_ID: begin value = ID_VALUE; mask = '1; end
          REG_SOFT_RESET: begin value = soft_reset; mask = '1; end
          REG_PM_CTRL: begin value = pm_ctrl; mask = '1; end
          REG_PM_WAKE: begin value = 0; mask = '1; end
          REG_IDLE_THRESHOLD: begin value = idle_threshold; mask = '1; end
          REG_PM_STATUS: mask = 32'hE0E0_E0E0;
          REG_QUEUE_STATUS: mask = 32'hC0C0_C0C0;
          REG_SB_DROPPED: mask = 32'hFFFF_0000;
          default: mask = '1;
        endcase
        return;
      end
      index = (address % 32'h400) / 4;
      case (index)
        LINK_CTRL: begin value = link_ctrl[m]; mask = 32'hFFFF_FFFE; end
        REPLAY_TIMEOUT: begin value = replay_timeout[m]; mask = '1; end
        LINK_STATUS: mask = 32'hFFFF_FF00;
        RX_REPAIR_MAP, TX_REPAIR_MAP: mask = 32'hFFF0_0000;
        default: mask = (index >= 14 && index < 128) || index >= 196 ? 32'hFFFF_FFFF : 32'hFFFF_0000;
      endcase
    endfunction
  endclass

  // COUNTER MODEL
  // Each event is counted at the end of its cycle. A clearing write at the
  // end of cycle W zeroes the counter, and an event of cycle W is lost to it.
  class counter_model;
    longint event_cycle [$];
    int     event_count [$];

    function void add(longint at, int count);
      event_cycle.push_back(at);
      event_count.push_back(count);
    endfunction

    // Events counted at the end of cycle at
    function int at(longint cycle);
      int count;
      count = 0;
      foreach (event_cycle[i])
        if (event_cycle[i] == cycle)
          count += event_count[i];
      return count;
    endfunction

    // Value held in cycle read after a clearing write at the end of cycle clear
    function int value(longint clear, longint read);
      longint total;
      total = 0;
      foreach (event_cycle[i])
        if (event_cycle[i] > clear && event_cycle[i] < read)
          total += event_count[i];
      return total > 16'hFFFF ? 16'hFFFF : int'(total);
    endfunction
  endclass

endpackage
