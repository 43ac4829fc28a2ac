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
  // Lock-retry limit
  // ---------------------------------------------------------------------------

  localparam int LIMIT_RESET = 3;

  // One value of the limit in the core domain. It comes into force at some
  // cycle from earliest to latest, and never ahead of a value logged before
  // it, so an old value cannot return once a newer one has been used.
  typedef struct {
    int     value;
    longint earliest;
    longint latest;
  } limit_record;

  // One group read of a probe, with the cycle of its fourth beat and the
  // page's first match in the line
  typedef struct {
    bit         secondary;
    longint     ended;
    lookup_kind seen;
  } probe_line;

  limit_record limit_log [$];

  function automatic void limit_clear(int value, longint now);
    limit_log.delete();
    limit_log.push_back('{value, now, now});
  endfunction

  function automatic void limit_written(int value, longint now);
    limit_log.push_back('{value, now, FOREVER});
  endfunction

  // STATUS bit 0 read as 1 by a read issued at start, so every value
  // written before that read is in force
  function automatic void limit_confirmed(longint start, longint now);
    foreach (limit_log[index])
      if (limit_log[index].earliest <= start && limit_log[index].latest > now)
        limit_log[index].latest = now;
  endfunction

  // A reset of the hclk domain puts the reset value in force in the core
  // domain by the end of the synchronizer, and the register holds it too
  function automatic void limit_reset(longint start, longint settled);
    limit_log.push_back('{LIMIT_RESET, start, settled});
  endfunction

  // First and last record that may be in force at a line end
  function automatic void limit_range(longint moment, int margin, output int lowest,
                                      output int highest);
    lowest  = 0;
    highest = 0;
    foreach (limit_log[index]) begin
      if (limit_log[index].latest < moment - margin)
        lowest = index;
      if (limit_log[index].earliest <= moment + margin)
        highest = index;
    end
  endfunction

  // What the page's first match in one group is, for a line read now
  function automatic lookup_kind group_lookup(logic [44:0] group, logic [49:0] vsid,
                                              logic [63:0] ea, logic [1:0] size, bit secondary);
    for (int entry = 0; entry < 8; entry++)
      if (entry_matches(read_word(group, entry, 0), vsid, ea, size, secondary))
        return read_word(group, entry, 0)[3] ? LOOKUP_LOCKED : LOOKUP_FOUND;
    return LOOKUP_NOT_FOUND;
  endfunction

  // Reads and answer of one probe. seen[k] is what read k of a group finds,
  // and limits[j] the limit in force at line end j of the probe, the last
  // element of each holding from there on. The answer is found, not found,
  // or locked, which is a retry for a demand probe and no write for a
  // prefetch probe.
  function automatic lookup_kind probe_predict(lookup_kind primary_seen [$],
                                               lookup_kind secondary_seen [$], bit need_primary,
                                               bit need_secondary, int limits [$],
                                               output int reads [2]);
    bit         secondary;
    int         count;
    int         line;
    lookup_kind seen;
    reads     = '{0, 0};
    secondary = !need_primary;
    count     = 0;
    line      = 0;
    forever begin
      if (secondary)
        seen = secondary_seen[reads[1] < secondary_seen.size() ? reads[1] : secondary_seen.size() - 1];
      else
        seen = primary_seen[reads[0] < primary_seen.size() ? reads[0] : primary_seen.size() - 1];
      reads[secondary]++;
      case (seen)
        LOOKUP_FOUND:
          return LOOKUP_FOUND;
        LOOKUP_NOT_FOUND: begin
          if (secondary || !need_secondary)
            return LOOKUP_NOT_FOUND;
          secondary = 1;
          count     = 0;
        end
        default: begin
          if (count >= limits[line < limits.size() ? line : limits.size() - 1])
            return LOOKUP_LOCKED;
          count++;
        end
      endcase
      line++;
    end
  endfunction

  // Checks the reads of one probe, in order, against every limit that may
  // have been in force at each line end. Greedy choice of the earliest
  // record that fits keeps the most room for the later line ends.
  function automatic bit probe_allowed(probe_line lines [$], bit need_secondary, int margin,
                                       output lookup_kind answer, output string reason);
    int lowest;
    int highest;
    int record;
    int count;
    int chosen;
    answer = LOOKUP_NOT_FOUND;
    reason = "";
    record = 0;
    count  = 0;
    if (lines.size() == 0) begin
      reason = "no group read";
      return 0;
    end
    foreach (lines[line]) begin
      bit last;
      last = line == lines.size() - 1;
      if (line > 0 && lines[line].secondary == lines[line - 1].secondary)
        count++;
      else
        count = 0;
      answer = lines[line].seen;
      case (lines[line].seen)
        LOOKUP_FOUND:
          if (!last) begin
            reason = $sformatf("read %0d found an unlocked match and the probe went on", line + 1);
            return 0;
          end
        LOOKUP_NOT_FOUND:
          if (!lines[line].secondary && need_secondary) begin
            if (last || !lines[line + 1].secondary) begin
              reason = $sformatf("read %0d found no match and the secondary group was not read next",
                                 line + 1);
              return 0;
            end
          end else if (!last) begin
            reason = $sformatf("read %0d found no match and the probe went on", line + 1);
            return 0;
          end
        default: begin
          limit_range(lines[line].ended, margin, lowest, highest);
          if (lowest < record)
            lowest = record;
          chosen = -1;
          for (int index = lowest; index <= highest && chosen < 0; index++)
            if (last ? count >= limit_log[index].value : count < limit_log[index].value)
              chosen = index;
          if (chosen < 0) begin
            if (last)
              reason = $sformatf("read %0d, locked after %0d re-reads, ended the probe with limits",
                                 line + 1, count);
            else
              reason = $sformatf("read %0d, locked after %0d re-reads, was read again with limits",
                                 line + 1, count);
            for (int index = lowest; index <= highest; index++)
              reason = {reason, $sformatf(" %0d", limit_log[index].value)};
            reason = {reason, " possible"};
            return 0;
          end
          if (!last && lines[line + 1].secondary != lines[line].secondary) begin
            reason = $sformatf("read %0d was locked and its group was not read again", line + 1);
            return 0;
          end
          record = chosen;
        end
      endcase
    end
    return 1;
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
