// Vector translation unit reference model

package vtu_ref_model;

  import vtu_pkg::*;

  localparam longint FOREVER = 64'sh3fff_ffff_ffff_ffff;

  // Mix a 64-bit value
  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  // Seeded pseudo-random source
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = mix64(seed);
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(next() % longint'(limit));
    endfunction

    function int span(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Page size helpers
  function automatic int page_shift(logic [1:0] page_size);
    case (page_size)
      PAGE_4K: return 12;
      PAGE_64K: return 16;
      PAGE_2M: return 21;
      default: return 30;
    endcase
  endfunction

  function automatic longint unsigned page_key(logic [6:0] segment, logic [1:0] page_size, logic [44:0] vpn);
    return {10'b0, segment, page_size, vpn};
  endfunction

  function automatic string status_name(logic [3:0] status);
    case (status)
      STATUS_OK: return "ok";
      STATUS_BOUND: return "bound";
      STATUS_KEY: return "key";
      STATUS_PERMISSION: return "permission";
      STATUS_INVALID_SEGMENT: return "invalid-segment";
      STATUS_TRANSLATION_FAULT: return "translation-fault";
      STATUS_ALIGNMENT: return "alignment";
      default: return $sformatf("status-%0d", status);
    endcase
  endfunction

  function automatic string lane_text(result_lane_t lane);
    return $sformatf("tag %04h addr %013h %s", lane.tag, lane.address, status_name(lane.status));
  endfunction

  // Segment table history
  class segment_version;
    segment_t entry;
    bit valid;
    longint created;
    longint retired;
  endclass

  class segment_history;
    segment_version versions[$];
  endclass

  // Agent page table history
  class page_version;
    logic [PPN_BITS-1:0] ppn;
    logic [1:0] permissions;
    bit fault;
    longint created;
    longint retired;
  endclass

  class page_history;
    page_version versions[$];
  endclass

  // Descriptor in flight
  class descriptor_record;
    int id;
    descriptor_t fields;
    logic [31:0] indices[$];
    longint arrival;
    int remaining;
    bit done[];
    int unsigned segment_mask[];
    int segment_base;
    int measure;
    longint first_result;
    longint last_result;
  endclass

  // Measurement of a group of descriptors
  class measure_window;
    longint first_result;
    longint last_result;
    longint elements;
    longint latency_max;
    int descriptors;
    longint result_cycles[$];

    function new();
      first_result = -1;
      last_result = -1;
      elements = 0;
      latency_max = 0;
      descriptors = 0;
    endfunction
  endclass

  class vtu_model;
    segment_history segments[SEGMENTS];
    page_history pages[longint unsigned];
    longint unsigned pending_pages[$];
    int special_percent;
    longint unsigned page_salt;

    descriptor_record outstanding[$];
    int next_id;
    measure_window windows[int];

    // Counters since the last core reset
    longint beats;
    longint elements;
    longint result_beats;
    longint miss_requests;
    longint error_elements;
    longint result_elements;
    longint fills;
    longint fills_dropped;
    longint invalidates;

    function new(longint unsigned seed);
      for (int s = 0; s < SEGMENTS; s++) begin
        segment_version initial_version;
        segments[s] = new();
        initial_version = new();
        initial_version.entry = '0;
        initial_version.valid = 0;
        initial_version.created = 0;
        initial_version.retired = FOREVER;
        segments[s].versions.push_back(initial_version);
      end
      reset_seen = 1;
      special_percent = 0;
      page_salt = mix64(seed ^ 64'h5a5a);
      next_id = 0;
      clear_counters();
    endfunction

    function void clear_counters();
      beats = 0;
      elements = 0;
      result_beats = 0;
      miss_requests = 0;
      error_elements = 0;
      result_elements = 0;
      fills = 0;
      fills_dropped = 0;
      invalidates = 0;
    endfunction

    // Segment table

    function segment_version current_segment(int handle);
      return segments[handle].versions[$];
    endfunction

    // Add a version that takes effect at once and retires the older ones
    function void segment_set(int handle, segment_t entry, bit valid, longint now);
      segment_write(handle, entry, valid, now);
      segment_commit(handle, now);
    endfunction

    // Add a version whose predecessors stay acceptable until the commit
    function void segment_write(int handle, segment_t entry, bit valid, longint now);
      segment_version version;
      version = new();
      version.entry = entry;
      version.valid = valid;
      version.created = now;
      version.retired = FOREVER;
      segments[handle].versions.push_back(version);
    endfunction

    function void segment_commit(int handle, longint now);
      int last;
      last = segments[handle].versions.size() - 1;
      for (int v = 0; v < last; v++)
        if (segments[handle].versions[v].retired > now)
          segments[handle].versions[v].retired = now;
    endfunction

    // Page table

    function page_version default_page(longint unsigned key);
      page_version version;
      longint unsigned hash;
      hash = mix64(key ^ page_salt);
      version = new();
      version.ppn = hash[63:24];
      version.permissions = 2'b11;
      version.fault = 0;
      if (special_percent > 0 && int'(hash[11:0] % 100) < special_percent) begin
        case (hash[13:12])
          2'd0: version.fault = 1;
          2'd1: version.permissions = 2'b01;
          2'd2: version.permissions = 2'b10;
          default: version.fault = 1;
        endcase
      end
      version.created = 0;
      version.retired = FOREVER;
      return version;
    endfunction

    function page_history page_entry(longint unsigned key);
      if (!pages.exists(key)) begin
        pages[key] = new();
        pages[key].versions.push_back(default_page(key));
      end
      return pages[key];
    endfunction

    function page_version current_page(longint unsigned key);
      page_history history;
      history = page_entry(key);
      return history.versions[$];
    endfunction

    // Replace a page's initial mapping before any traffic uses it
    function void page_preset(longint unsigned key, logic [PPN_BITS-1:0] ppn, logic [1:0] permissions, bit fault);
      page_version version;
      version = current_page(key);
      version.ppn = ppn;
      version.permissions = permissions;
      version.fault = fault;
    endfunction

    // Change a mapping; the old one stays acceptable until its invalidate is acknowledged
    function void page_change(longint unsigned key, logic [PPN_BITS-1:0] ppn, logic [1:0] permissions, bit fault,
                              longint now);
      page_history history;
      page_version version;
      history = page_entry(key);
      version = new();
      version.ppn = ppn;
      version.permissions = permissions;
      version.fault = fault;
      version.created = now;
      version.retired = FOREVER;
      history.versions.push_back(version);
      pending_pages.push_back(key);
    endfunction

    // Retire superseded mappings that an invalidate covers: kind 0 page, 1 segment, 2 all
    function void page_commit(int kind, logic [6:0] segment, logic [44:0] vpn, longint now);
      longint unsigned keep[$];
      foreach (pending_pages[p]) begin
        longint unsigned key;
        bit covered;
        key = pending_pages[p];
        covered = (kind == 2) || (key[53:47] == segment && (kind == 1 || key[44:0] == vpn));
        if (covered) begin
          page_history history;
          int last;
          history = pages[key];
          last = history.versions.size() - 1;
          for (int v = 0; v < last; v++)
            if (history.versions[v].retired > now)
              history.versions[v].retired = now;
        end
        else begin
          keep.push_back(key);
        end
      end
      pending_pages = keep;
    endfunction

    // Element arithmetic

    function logic [63:0] element_offset(descriptor_record record, int i);
      logic [63:0] offset;
      if (record.fields.indexed) begin
        logic [63:0] index;
        index = {32'b0, record.indices[i]};
        offset = record.fields.offset + (index << record.fields.size_code);
      end
      else begin
        logic [63:0] step;
        step = {{32{record.fields.stride[31]}}, record.fields.stride};
        offset = record.fields.offset + 64'(longint'(i) * longint'(step));
      end
      return offset;
    endfunction

    // Apply the segment checks; returns the status and the virtual address
    function logic [3:0] check_element(segment_version version, descriptor_t fields, logic [63:0] offset,
                                       output logic [56:0] va);
      logic [64:0] end_offset;
      logic [3:0] size_bytes;
      bit allowed;
      size_bytes = 4'd1 << fields.size_code;
      va = '0;
      if (!version.valid)
        return STATUS_INVALID_SEGMENT;
      if (fields.key != version.entry.key)
        return STATUS_KEY;
      allowed = fields.put ? version.entry.permissions[PERM_WRITE] : version.entry.permissions[PERM_READ];
      if (!allowed)
        return STATUS_PERMISSION;
      end_offset = {1'b0, offset} + 65'(size_bytes);
      if (offset[63:40] != 0 || end_offset > 65'(version.entry.length))
        return STATUS_BOUND;
      va = 57'(version.entry.base + offset[56:0]);
      if ((va & 57'(size_bytes - 1)) != 0)
        return STATUS_ALIGNMENT;
      return STATUS_OK;
    endfunction

    function result_lane_t page_result(page_version page, descriptor_t fields, logic [56:0] va, logic [1:0] page_size,
                                       logic [15:0] tag);
      result_lane_t lane;
      logic [51:0] mask;
      bit allowed;
      lane.tag = tag;
      lane.address = '0;
      if (page.fault) begin
        lane.status = STATUS_TRANSLATION_FAULT;
        return lane;
      end
      allowed = fields.put ? page.permissions[PERM_WRITE] : page.permissions[PERM_READ];
      if (!allowed) begin
        lane.status = STATUS_PERMISSION;
        return lane;
      end
      mask = (52'd1 << page_shift(page_size)) - 1;
      lane.status = STATUS_OK;
      lane.address = ({page.ppn, 12'b0} & ~mask) | (52'(va) & mask);
      return lane;
    endfunction

    // Every result an element may give, with the segment versions that give it
    function void acceptable(descriptor_record record, int i, longint now, ref result_lane_t values[$],
                             ref int unsigned masks[$]);
      logic [63:0] offset;
      logic [15:0] tag;
      segment_history history;
      values.delete();
      masks.delete();
      offset = element_offset(record, i);
      tag = record.fields.tag_base + 16'(i);
      history = segments[record.fields.segment];
      for (int v = record.segment_base; v < history.versions.size(); v++) begin
        segment_version version;
        logic [56:0] va;
        logic [3:0] status;
        version = history.versions[v];
        if (version.created > now || version.retired < record.arrival)
          continue;
        status = check_element(version, record.fields, offset, va);
        if (status != STATUS_OK) begin
          result_lane_t lane;
          lane.tag = tag;
          lane.status = status;
          lane.address = '0;
          add_value(values, masks, lane, v - record.segment_base);
        end
        else begin
          logic [1:0] size;
          logic [44:0] vpn;
          page_history pages_of;
          size = version.entry.page_size;
          vpn = 45'(va >> page_shift(size));
          pages_of = page_entry(page_key(record.fields.segment, size, vpn));
          foreach (pages_of.versions[p]) begin
            page_version page;
            page = pages_of.versions[p];
            if (page.created > now || page.retired < record.arrival)
              continue;
            add_value(values, masks, page_result(page, record.fields, va, size, tag), v - record.segment_base);
          end
        end
      end
    endfunction

    function void add_value(ref result_lane_t values[$], ref int unsigned masks[$], input result_lane_t lane, int v);
      foreach (values[k])
        if (values[k] == lane) begin
          masks[k] = masks[k] | (32'd1 << v);
          return;
        end
      values.push_back(lane);
      masks.push_back(32'd1 << v);
    endfunction

    // Scoreboard

    function descriptor_record add_descriptor(descriptor_t fields, logic [31:0] indices[$], longint now, int measure);
      descriptor_record record;
      segment_history history;
      record = new();
      record.id = next_id;
      next_id++;
      record.fields = fields;
      record.indices = indices;
      record.arrival = now;
      record.remaining = fields.count;
      record.done = new[fields.count];
      record.segment_mask = new[fields.count];
      record.measure = measure;
      record.first_result = -1;
      record.last_result = -1;
      history = segments[fields.segment];
      record.segment_base = history.versions.size() - 1;
      while (record.segment_base > 0 && history.versions[record.segment_base - 1].retired >= now)
        record.segment_base--;
      beats++;
      elements += fields.count;
      if (measure != 0 && !windows.exists(measure))
        windows[measure] = new();
      if (fields.count != 0)
        outstanding.push_back(record);
      return record;
    endfunction

    function void count_index_beat();
      beats++;
    endfunction

    // Match one result lane; returns an empty string or the reason of the mismatch
    function string take(result_lane_t lane, longint now, int lane_number, output descriptor_record owner);
      int best;
      int best_element;
      int best_choices;
      int unsigned best_mask;
      string expected_text;
      best = -1;
      best_element = 0;
      best_choices = 0;
      best_mask = 0;
      expected_text = "";
      owner = null;
      foreach (outstanding[d]) begin
        descriptor_record record;
        int i;
        result_lane_t values[$];
        int unsigned masks[$];
        record = outstanding[d];
        i = int'(16'(lane.tag - record.fields.tag_base));
        if (i >= record.fields.count || record.done[i])
          continue;
        acceptable(record, i, now, values, masks);
        foreach (values[k]) begin
          if (values[k] == lane && (best < 0 || values.size() < best_choices)) begin
            best = d;
            best_element = i;
            best_choices = values.size();
            best_mask = masks[k];
          end
        end
        if (expected_text == "") begin
          expected_text = $sformatf(" (descriptor %0d element %0d expects", record.id, i);
          foreach (values[k])
            expected_text = {expected_text, " [", lane_text(values[k]), "]"};
          expected_text = {expected_text, ")"};
        end
      end
      if (best < 0) begin
        if (expected_text == "")
          expected_text = " (no outstanding element has this tag)";
        return $sformatf("lane %0d got %s%s%s", lane_number, lane_text(lane), expected_text, frame_owner(lane, now));
      end
      owner = outstanding[best];
      owner.done[best_element] = 1;
      owner.segment_mask[best_element] = best_mask;
      owner.remaining--;
      if (owner.first_result < 0)
        owner.first_result = now;
      owner.last_result = now;
      result_elements++;
      if (lane.status != STATUS_OK)
        error_elements++;
      if (owner.measure != 0) begin
        measure_window window;
        window = windows[owner.measure];
        if (window.first_result < 0)
          window.first_result = now;
        window.last_result = now;
        window.elements++;
        window.result_cycles.push_back(now);
      end
      if (owner.remaining == 0) begin
        string order;
        order = segment_order(owner);
        if (owner.measure != 0) begin
          measure_window window;
          window = windows[owner.measure];
          window.descriptors++;
          if (owner.last_result - owner.arrival > window.latency_max)
            window.latency_max = owner.last_result - owner.arrival;
        end
        outstanding.delete(best);
        if (order != "")
          return order;
      end
      return "";
    endfunction

    // Name the elements whose page frame the wrong address carries, to help the diagnosis
    function string frame_owner(result_lane_t lane, longint now);
      string text;
      int found;
      text = "";
      found = 0;
      if (lane.status != STATUS_OK)
        return "";
      foreach (outstanding[d]) begin
        descriptor_record record;
        record = outstanding[d];
        for (int i = 0; i < record.fields.count && i < 1024 && found < 4; i++) begin
          result_lane_t values[$];
          int unsigned masks[$];
          acceptable(record, i, now, values, masks);
          foreach (values[k])
            if (values[k].status == STATUS_OK && values[k].address[51:12] == lane.address[51:12]) begin
              text = {text, $sformatf(" descriptor %0d element %0d (tag %04h)", record.id, i, values[k].tag)};
              found++;
              break;
            end
        end
      end
      if (text == "")
        return "; its page frame belongs to no outstanding element";
      return {"; its page frame is that of", text};
    endfunction

    // Check that a descriptor's elements took segment versions in element order
    function string segment_order(descriptor_record record);
      int floor;
      floor = 0;
      for (int i = 0; i < record.fields.count; i++) begin
        int unsigned mask;
        int chosen;
        mask = record.segment_mask[i];
        chosen = -1;
        for (int v = floor; v < 32; v++)
          if (mask[v]) begin
            chosen = v;
            break;
          end
        if (chosen < 0)
          return $sformatf("descriptor %0d element %0d used an older segment entry than an element before it",
                           record.id, i);
        floor = chosen;
      end
      return "";
    endfunction

    // Drop everything in flight at a core reset; segments become invalid
    function void core_reset(longint now);
      reset_seen = 1;
      outstanding.delete();
      for (int s = 0; s < SEGMENTS; s++)
        segment_set(s, current_segment(s).entry, 0, now);
      page_commit(2, 0, 0, now);
      clear_counters();
    endfunction

    function int outstanding_elements();
      int total;
      total = 0;
      foreach (outstanding[d])
        total += outstanding[d].remaining;
      return total;
    endfunction

    function string outstanding_text();
      string text;
      text = "";
      foreach (outstanding[d]) begin
        if (d == 3) begin
          text = {text, " ..."};
          break;
        end
        text = {text, $sformatf(" [descriptor %0d segment %0d tag %04h: %0d of %0d left, arrived cycle %0d]",
                                outstanding[d].id, outstanding[d].fields.segment, outstanding[d].fields.tag_base,
                                outstanding[d].remaining, outstanding[d].fields.count, outstanding[d].arrival)};
      end
      return text;
    endfunction

    // APB behaviour

    // STATUS bit 3 once the APB side has settled: set by a reset of either domain and cleared only by software
    bit reset_seen;

    function void apb_reset();
      reset_seen = 1;
    endfunction

    function void reset_seen_cleared();
      reset_seen = 0;
    endfunction

    function bit apb_mapped(logic [11:0] address);
      return address == REG_ID || address == REG_STATUS || address == REG_COMMAND || address == REG_ARGUMENT
          || address == REG_DATA0 || address == REG_DATA1 || address == REG_DATA2 || address == REG_DATA3;
    endfunction

    function bit apb_error(logic [11:0] address, bit write, bit busy, bit core_in_reset, logic [31:0] data = 0,
                           logic [3:0] strobe = 4'hf);
      if (!apb_mapped(address))
        return 1;
      if (write && busy && (address == REG_COMMAND || address == REG_ARGUMENT || address >= REG_DATA0))
        return 1;
      if (write && core_in_reset && address == REG_COMMAND)
        return 1;
      if (write && address == REG_COMMAND && strobe[0] && (data[3:0] == 0 || data[3:0] > CMD_COUNTER_READ))
        return 1;
      return 0;
    endfunction

  endclass

endpackage
