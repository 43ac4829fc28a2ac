// ==============================================================================
// hpt_reference_model.sv : expected responses from the page table
// ==============================================================================

`timescale 1ns/1ps

package hpt_reference_model;

  // ---------------------------------------------------------------------------
  // Codes and records
  // ---------------------------------------------------------------------------

  localparam logic [1:0] STATUS_FOUND        = 2'b00;
  localparam logic [1:0] STATUS_NOT_FOUND    = 2'b01;
  localparam logic [1:0] STATUS_RETRY        = 2'b10;
  localparam logic [1:0] STATUS_SEGMENT_MISS = 2'b11;

  localparam logic [1:0] SIZE_4K       = 2'b00;
  localparam logic [1:0] SIZE_64K      = 2'b01;
  localparam logic [1:0] SIZE_16M      = 2'b10;
  localparam logic [1:0] SIZE_RESERVED = 2'b11;

  localparam longint FOREVER = 64'h7fff_ffff_ffff_ffff;

  typedef enum int {LOOKUP_FOUND, LOOKUP_NOT_FOUND, LOOKUP_LOCKED} lookup_kind;

  // One entry rewritten by software, with the time from which the old
  // contents may no longer be answered
  typedef struct {
    logic [44:0] group;
    int          entry;
    logic [63:0] old_first;
    logic [63:0] old_second;
    logic [63:0] new_first;
    logic [63:0] new_second;
    longint      changed;
    longint      kill;
    bit          kill_by_request;
  } change_record;

  // One broadcast, from its inv_valid cycle to its inv_ack cycle
  typedef struct {
    logic [1:0]  size;
    logic [49:0] vsid;
    logic [15:0] page_bits;
    longint      sent;
    longint      acknowledged;
  } invalidation_record;

  // Table configurations a request may have been hashed with
  localparam int CONFIGURATIONS = 6;

  typedef struct {
    int          count;
    logic [51:0] base [CONFIGURATIONS];
    int          size [CONFIGURATIONS];
  } configuration_set;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // Page-table words, keyed by {group address, entry, doubleword}
  logic [63:0] table_word [logic [48:0]];

  change_record       change_log [$];
  invalidation_record invalidation_log [$];

  bit          segment_valid [32];
  logic [35:0] segment_esid  [32];
  logic [49:0] segment_vsid  [32];
  logic [1:0]  segment_size  [32];

  // ---------------------------------------------------------------------------
  // Page table
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] read_word(logic [44:0] group, int entry, int dword);
    logic [48:0] key;
    key = {group, entry[2:0], dword[0]};
    if (table_word.exists(key))
      return table_word[key];
    return 64'd0;
  endfunction

  function automatic logic [255:0] read_beat(logic [44:0] group, int beat);
    logic [255:0] data;
    data[63:0]    = read_word(group, 2 * beat, 0);
    data[127:64]  = read_word(group, 2 * beat, 1);
    data[191:128] = read_word(group, 2 * beat + 1, 0);
    data[255:192] = read_word(group, 2 * beat + 1, 1);
    return data;
  endfunction

  // Writes one entry and logs the change. The old contents stay allowed
  // until set_kill names the acknowledge that removes them.
  function automatic int write_entry(logic [44:0] group, int entry, logic [63:0] first,
                                     logic [63:0] second, longint now);
    change_record change;
    change.group           = group;
    change.entry           = entry;
    change.old_first       = read_word(group, entry, 0);
    change.old_second      = read_word(group, entry, 1);
    change.new_first       = first;
    change.new_second      = second;
    change.changed         = now;
    change.kill            = FOREVER;
    change.kill_by_request = 0;
    table_word[{group, entry[2:0], 1'b0}] = first;
    table_word[{group, entry[2:0], 1'b1}] = second;
    change_log.push_back(change);
    return change_log.size() - 1;
  endfunction

  // Entries written before traffic need no history
  function automatic void preset_entry(logic [44:0] group, int entry, logic [63:0] first,
                                       logic [63:0] second);
    table_word[{group, entry[2:0], 1'b0}] = first;
    table_word[{group, entry[2:0], 1'b1}] = second;
  endfunction

  function automatic void set_kill(int index, longint kill, bit by_request);
    if (index < 0 || index >= change_log.size())
      return;
    if (kill < change_log[index].kill) begin
      change_log[index].kill            = kill;
      change_log[index].kill_by_request = by_request;
    end
  endfunction

  // A reset, a BIST run or a table move empties every cache, so nothing
  // written before it can be answered by a request accepted after it
  function automatic void kill_all_pending(longint now);
    for (int index = 0; index < change_log.size(); index++)
      if (change_log[index].kill == FOREVER) begin
        change_log[index].kill            = now;
        change_log[index].kill_by_request = 1;
      end
  endfunction

  // ---------------------------------------------------------------------------
  // Segments
  // ---------------------------------------------------------------------------

  function automatic void segment_tag_write(int index, logic [35:0] esid, bit valid);
    segment_esid[index]  = esid;
    segment_valid[index] = valid;
  endfunction

  function automatic void segment_data_write(int index, logic [49:0] vsid, logic [1:0] size);
    segment_vsid[index] = vsid;
    segment_size[index] = size;
  endfunction

  function automatic void segment_clear();
    for (int index = 0; index < 32; index++)
      segment_valid[index] = 0;
  endfunction

  // Lowest valid index wins
  function automatic bit segment_lookup(logic [63:0] ea, output logic [49:0] vsid,
                                        output logic [1:0] size);
    vsid = '0;
    size = '0;
    for (int index = 0; index < 32; index++)
      if (segment_valid[index] && segment_esid[index] == ea[63:28]) begin
        vsid = segment_vsid[index];
        size = segment_size[index];
        return 1;
      end
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Hash and entry format
  // ---------------------------------------------------------------------------

  function automatic int page_shift(logic [1:0] size);
    case (size)
      SIZE_4K:  return 12;
      SIZE_64K: return 16;
      default:  return 24;
    endcase
  endfunction

  function automatic logic [38:0] page_index(logic [63:0] ea, logic [1:0] size);
    logic [38:0] index;
    index = 39'(ea[27:0] >> page_shift(size));
    return index;
  endfunction

  function automatic logic [32:0] group_index(logic [49:0] vsid, logic [63:0] ea,
                                              logic [1:0] size, bit secondary, int table_size);
    logic [38:0] hash;
    logic [38:0] mask;
    hash = vsid[38:0] ^ page_index(ea, size);
    if (secondary)
      hash = ~hash;
    mask = (39'd1 << table_size) - 39'd1;
    return 33'(hash & mask);
  endfunction

  function automatic logic [44:0] group_address(logic [32:0] index, logic [51:0] base,
                                                int table_size);
    logic [44:0] mask;
    mask = (45'd1 << table_size) - 45'd1;
    return (base[51:7] & ~mask) | 45'(index);
  endfunction

  function automatic logic [44:0] candidate_group(logic [49:0] vsid, logic [63:0] ea,
                                                  logic [1:0] size, bit secondary,
                                                  logic [51:0] base, int table_size);
    return group_address(group_index(vsid, ea, size, secondary, table_size), base, table_size);
  endfunction

  function automatic logic [5:0] set_index(logic [32:0] index);
    return index[5:0] ^ index[11:6];
  endfunction

  function automatic logic [63:0] first_doubleword(logic [49:0] vsid, logic [63:0] ea,
                                                   logic [1:0] size, bit secondary, bit lock,
                                                   logic [3:0] ignored);
    return {vsid, ea[27:23], size, ignored[3:1], lock, ignored[0], secondary, 1'b1};
  endfunction

  function automatic bit entry_matches(logic [63:0] first, logic [49:0] vsid, logic [63:0] ea,
                                       logic [1:0] size, bit secondary);
    logic [54:0] avpn;
    avpn = {vsid, ea[27:23]};
    if (!first[0] || first[1] != secondary || first[8:7] != size)
      return 0;
    if (size == SIZE_16M)
      return first[63:10] == avpn[54:1];
    return first[63:9] == avpn;
  endfunction

  // Primary group first, lowest entry first
  function automatic lookup_kind pair_lookup(logic [63:0] words [2][16], logic [49:0] vsid,
                                             logic [63:0] ea, logic [1:0] size,
                                             output logic [61:0] data);
    data = '0;
    for (int hash = 0; hash < 2; hash++)
      for (int entry = 0; entry < 8; entry++)
        if (entry_matches(words[hash][2 * entry], vsid, ea, size, hash[0])) begin
          if (words[hash][2 * entry][3])
            return LOOKUP_LOCKED;
          data = words[hash][2 * entry + 1][61:0];
          return LOOKUP_FOUND;
        end
    return LOOKUP_NOT_FOUND;
  endfunction

  // ---------------------------------------------------------------------------
  // Invalidations
  // ---------------------------------------------------------------------------

  function automatic int invalidation_sent(logic [1:0] size, logic [49:0] vsid,
                                           logic [15:0] page_bits, longint now);
    invalidation_record record;
    record.size         = size;
    record.vsid         = vsid;
    record.page_bits    = page_bits;
    record.sent         = now;
    record.acknowledged = FOREVER;
    invalidation_log.push_back(record);
    return invalidation_log.size() - 1;
  endfunction

  function automatic void invalidation_acknowledged(int index, longint now);
    invalidation_log[index].acknowledged = now;
  endfunction

  // The broadcast names the request's page, or one of its candidate groups
  function automatic bit invalidation_touches(invalidation_record record, logic [49:0] vsid,
                                              logic [63:0] ea, logic [1:0] size,
                                              configuration_set configurations);
    logic [63:0] broadcast_ea;
    int          shift;
    logic [44:0] request_group;
    logic [44:0] broadcast_group;
    shift        = page_shift(size);
    broadcast_ea = {36'd0, record.page_bits, 12'd0};
    if (record.size == size && record.vsid == vsid
        && (broadcast_ea[27:0] >> shift) == (ea[27:0] >> shift))
      return 1;
    if (record.size == SIZE_RESERVED)
      return 0;
    for (int index = 0; index < configurations.count; index++) begin
      request_group   = candidate_group(vsid, ea, size, 0, configurations.base[index],
                                        configurations.size[index]);
      broadcast_group = candidate_group(record.vsid, broadcast_ea, record.size, 0,
                                        configurations.base[index], configurations.size[index]);
      if (request_group == broadcast_group)
        return 1;
      broadcast_group = candidate_group(record.vsid, broadcast_ea, record.size, 1,
                                        configurations.base[index], configurations.size[index]);
      if (request_group == broadcast_group)
        return 1;
    end
    return 0;
  endfunction

  function automatic bit invalidation_overlaps(logic [49:0] vsid, logic [63:0] ea,
                                               logic [1:0] size, configuration_set configurations,
                                               longint request_time, longint response_time);
    for (int index = invalidation_log.size() - 1; index >= 0; index--) begin
      if (invalidation_log[index].sent > response_time)
        continue;
      if (invalidation_log[index].acknowledged < request_time)
        continue;
      if (invalidation_touches(invalidation_log[index], vsid, ea, size, configurations))
        return 1;
    end
    return 0;
  endfunction

  // Any broadcast between the request and its response
  function automatic bit invalidation_during(longint request_time, longint response_time);
    for (int index = invalidation_log.size() - 1; index >= 0; index--)
      if (invalidation_log[index].sent <= response_time
          && invalidation_log[index].acknowledged >= request_time)
        return 1;
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Allowed outcome of a translate
  // ---------------------------------------------------------------------------

  // Every contents of the two candidate groups that was in memory during
  // the request and not yet removed by an acknowledge gives one allowed
  // answer. A locked match allows retry. Retry is also allowed when a
  // broadcast touched the request or the caller saw every probe slot busy.
  function automatic bit check_translate(logic [63:0] ea, bit segment_hit, logic [49:0] vsid,
                                         logic [1:0] size, configuration_set configurations,
                                         longint request_time, longint response_time,
                                         bit retry_allowed, logic [1:0] status,
                                         logic [61:0] data, output string expected);
    logic [63:0] words [2][16];
    logic [44:0] groups [2];
    int          relevant [$];
    logic [61:0] found_data;
    lookup_kind  kind;
    bit          allow_retry;
    bit          allow_not_found;
    bit          data_match;
    longint      start;
    longint      kill;
    bit          by_request;
    int          position;

    expected = "";
    if (!segment_hit) begin
      expected = "segment miss";
      return status == STATUS_SEGMENT_MISS && data == 0;
    end
    if (size == SIZE_RESERVED) begin
      expected = "not found (reserved page size)";
      return status == STATUS_NOT_FOUND && data == 0;
    end

    allow_retry     = retry_allowed
                      || invalidation_overlaps(vsid, ea, size, configurations, request_time,
                                               response_time);
    allow_not_found = 0;
    data_match      = 0;

    for (int configuration = 0; configuration < configurations.count; configuration++) begin
      for (int hash = 0; hash < 2; hash++)
        groups[hash] = candidate_group(vsid, ea, size, hash[0], configurations.base[configuration],
                                       configurations.size[configuration]);

      // Current contents, then roll back to the oldest version
      for (int hash = 0; hash < 2; hash++)
        for (int word = 0; word < 16; word++)
          words[hash][word] = read_word(groups[hash], word / 2, word % 2);
      relevant.delete();
      for (int index = 0; index < change_log.size(); index++)
        if (change_log[index].group == groups[0] || change_log[index].group == groups[1])
          relevant.push_back(index);
      for (int step = relevant.size() - 1; step >= 0; step--) begin
        change_record change;
        int           hash;
        change = change_log[relevant[step]];
        hash   = (change.group == groups[0]) ? 0 : 1;
        words[hash][2 * change.entry]     = change.old_first;
        words[hash][2 * change.entry + 1] = change.old_second;
      end

      // Walk forward one version at a time. Changes made in one cycle form one
      // version, which lives until the last of them is acknowledged. A
      // response taken in the cycle of inv_ack counts as after it, found and
      // not found alike.
      position = 0;
      start    = -FOREVER;
      forever begin
        kill       = FOREVER;
        by_request = 0;
        if (position < relevant.size()) begin
          kill = -FOREVER;
          for (int step = position; step < relevant.size(); step++) begin
            if (change_log[relevant[step]].changed != change_log[relevant[position]].changed)
              break;
            if (change_log[relevant[step]].kill > kill) begin
              kill       = change_log[relevant[step]].kill;
              by_request = change_log[relevant[step]].kill_by_request;
            end
          end
        end
        if (start <= response_time
            && (by_request ? request_time < kill : response_time < kill)) begin
          kind = pair_lookup(words, vsid, ea, size, found_data);
          case (kind)
            LOOKUP_FOUND: begin
              expected = {expected, $sformatf(" found %016h", found_data)};
              if (status == STATUS_FOUND && data == found_data)
                data_match = 1;
            end
            LOOKUP_NOT_FOUND: begin
              expected        = {expected, " not found"};
              allow_not_found = 1;
            end
            default: begin
              expected    = {expected, " locked"};
              allow_retry = 1;
            end
          endcase
        end
        if (position >= relevant.size())
          break;

        // Next version
        start = change_log[relevant[position]].changed;
        while (position < relevant.size() && change_log[relevant[position]].changed == start) begin
          change_record change;
          int           hash;
          change = change_log[relevant[position]];
          hash   = (change.group == groups[0]) ? 0 : 1;
          words[hash][2 * change.entry]     = change.new_first;
          words[hash][2 * change.entry + 1] = change.new_second;
          position++;
        end
      end
    end

    if (allow_retry)
      expected = {expected, " retry"};
    if (status == STATUS_FOUND)
      return data_match;
    if (status == STATUS_NOT_FOUND)
      return allow_not_found && data == 0;
    if (status == STATUS_RETRY)
      return allow_retry && data == 0;
    return 0;
  endfunction

endpackage
