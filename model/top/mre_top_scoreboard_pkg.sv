// Kasungu-MRE top-level scoreboard

package mre_top_scoreboard_pkg;

  import mre_pkg::*;
  import mre_top_model_pkg::*;

  // Progress of one possible walk through one slice's copy stream
  class mre_progress;
    int node;
    bit open;
    logic [15:0] seen;
    int last_port;
    logic [15:0] masks[$];
    logic [11:0] vlans[$];

    function new();
      node = 0;
      open = 0;
      seen = '0;
      last_port = -1;
    endfunction
  endclass

  class mre_packet;
    int number;
    logic [DESC_W-1:0] desc;
    realtime accepted;
    realtime released;
    realtime fence_limit;
    bit covered;
    bit is_released;
    int release_count;
    int generation;
    bit walked;
    bit failed;
    mre_walk walks[$];
    bit alive[$];
    mre_progress progress[$];
    logic [COPY_W-1:0] copies[SLICES][$];
    realtime copy_times[SLICES][$];
    bit finished[SLICES];
    realtime finish_time[SLICES];

    function new(int number, logic [DESC_W-1:0] desc, realtime now);
      this.number = number;
      this.desc = desc;
      accepted = now;
      released = NEVER;
      fence_limit = NEVER;
      covered = 0;
      is_released = 0;
      release_count = 0;
      generation = 0;
      walked = 0;
      failed = 0;
      for (int s = 0; s < SLICES; s++) begin
        finished[s] = 0;
        finish_time[s] = NEVER;
      end
    endfunction

    function int handle();
      return desc_handle(desc);
    endfunction

    // time by which every lookup of the packet has taken place
    function realtime lookup_end(realtime now);
      realtime limit;
      limit = now;
      if (released < limit) limit = released;
      if (fence_limit < limit) limit = fence_limit;
      return limit;
    endfunction

    function int copy_total();
      int total;
      total = 0;
      for (int s = 0; s < SLICES; s++) total += copies[s].size();
      return total;
    endfunction

    function string text();
      return $sformatf("packet %0d (handle %05h group %0d src %0d)", number, handle(), desc_group(desc),
                       desc_src_port(desc));
    endfunction
  endclass

  class mre_top_scoreboard;
    mre_top_model model;
    mre_packet packets[$];
    int slice_next[SLICES];
    int release_next;
    int errors;
    int error_limit;
    int accepted;
    int released;
    int copies_seen;
    int retired;
    int dropped;
    longint cycle;

    function new(mre_top_model model);
      this.model = model;
      release_next = 0;
      errors = 0;
      error_limit = 25;
      accepted = 0;
      released = 0;
      copies_seen = 0;
      retired = 0;
      dropped = 0;
      cycle = 0;
      for (int s = 0; s < SLICES; s++) slice_next[s] = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_limit) $display("ERROR cycle %0d: %s", cycle, text);
      if (errors == error_limit) $display("ERROR cycle %0d: further errors are counted, not printed", cycle);
    endfunction

    function int in_flight();
      return accepted - released - dropped;
    endfunction

    // descriptor accepted at the pins
    function void accept(logic [DESC_W-1:0] desc, realtime now);
      mre_packet packet;
      packet = new(accepted, desc, now);
      packets.push_back(packet);
      accepted++;
    endfunction

    // release seen at the pins
    function void release_word(logic [REL_W-1:0] word, realtime now);
      int handle;
      int found;
      handle = int'(word[REL_W-1:COUNT_W]);
      found = -1;
      for (int i = release_next; i < packets.size(); i++) begin
        if (packets[i].handle() == handle) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("release of handle %05h count %0d matches no packet waiting for its release", handle,
                       word[COUNT_W-1:0]));
        return;
      end
      if (found != release_next) begin
        fail($sformatf("release of handle %05h arrives before that of %s", handle, packets[release_next].text()));
        for (int i = release_next; i < found; i++) packets[i].failed = 1;
      end
      packets[found].is_released = 1;
      packets[found].released = now;
      packets[found].release_count = int'(word[COUNT_W-1:0]);
      release_next = found + 1;
      released++;
      retire();
    endfunction

    // copy seen on a lane of a slice, lane 2s before lane 2s+1
    function void copy_word(int slice, logic [COPY_W-1:0] word, realtime now);
      int handle;
      int found;
      mre_packet packet;
      copies_seen++;
      handle = int'(word[COPY_HANDLE_LSB +: HANDLE_W]);
      found = -1;
      for (int i = slice_next[slice]; i < packets.size(); i++) begin
        if (packets[i].handle() == handle) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("slice %0d sends a copy of no packet in flight: %s", slice, copy_text(word)));
        return;
      end
      for (int i = slice_next[slice]; i < found; i++) finish(packets[i], slice, now);
      slice_next[slice] = found;
      packet = packets[found];

      // packet fields
      if (word[COPY_LENGTH_LSB +: LENGTH_W] != packet.desc[DESC_LENGTH_LSB +: LENGTH_W] ||
          word[COPY_SRC_PORT_LSB +: PORT_W] != packet.desc[DESC_SRC_PORT_LSB +: PORT_W] ||
          word[COPY_INGRESS_LSB +: IF_W] != packet.desc[DESC_INGRESS_LSB +: IF_W]) begin
        fail($sformatf("slice %0d copy of %s carries wrong packet fields: %s", slice, packet.text(),
                       copy_text(word)));
      end

      refresh(packet, now);
      packet.copies[slice].push_back(word);
      packet.copy_times[slice].push_back(now);
      if (!packet.failed) advance(packet, slice, word, now);
      retire();
    endfunction

    // every remaining copy of the packet in this slice should have appeared by now
    function void finish(mre_packet packet, int slice, realtime now);
      string reason;
      int first_alive;
      if (packet.finished[slice]) return;
      refresh(packet, now);
      packet.finished[slice] = 1;
      packet.finish_time[slice] = now;
      if (packet.failed) return;
      reason = "";
      first_alive = -1;
      foreach (packet.walks[w]) begin
        string why;
        if (!packet.alive[w]) continue;
        if (close_all(packet, w, slice, now, why)) begin
          if (first_alive < 0) first_alive = w;
        end else begin
          packet.alive[w] = 0;
          if (reason == "") reason = why;
        end
      end
      if (first_alive < 0) begin
        fail($sformatf("slice %0d ends the copies of %s early after %0d copies: %s", slice, packet.text(),
                       packet.copies[slice].size(), reason));
        packet.failed = 1;
      end
    endfunction

    // Compute the packet's possible walks once, and again after a head or node write that a
    // lookup of the packet may still have seen; the copies so far are then replayed.
    function void refresh(mre_packet packet, realtime now);
      bit again;
      again = !packet.walked;
      if (packet.walked && packet.generation != model.walk_generation) begin
        again = model.walk_issue[packet.generation] <= packet.lookup_end(now);
        if (!again) packet.generation = model.walk_generation;
      end
      if (!again) return;

      model.walk(packet.desc, packet.accepted, packet.lookup_end(now), packet.walks);
      packet.walked = 1;
      packet.generation = model.walk_generation;
      packet.alive.delete();
      packet.progress.delete();
      foreach (packet.walks[w]) begin
        packet.alive.push_back(1);
        for (int s = 0; s < SLICES; s++) begin
          mre_progress fresh;
          fresh = new;
          packet.progress.push_back(fresh);
        end
      end
      if (packet.failed) return;

      // replay
      foreach (packet.walks[w]) begin
        for (int s = 0; s < SLICES; s++) begin
          string why;
          foreach (packet.copies[s][k]) begin
            if (packet.alive[w] && !step(packet, w, s, packet.copies[s][k], packet.copy_times[s][k], why)) begin
              packet.alive[w] = 0;
            end
          end
          if (packet.alive[w] && packet.finished[s]) begin
            if (!close_all(packet, w, s, packet.finish_time[s], why)) packet.alive[w] = 0;
          end
        end
      end
    endfunction

    function void advance(mre_packet packet, int slice, logic [COPY_W-1:0] word, realtime now);
      string reason;
      string expected;
      int first_alive;
      reason = "";
      expected = "";
      first_alive = -1;
      foreach (packet.walks[w]) begin
        string why;
        if (!packet.alive[w]) continue;
        if (expected == "") expected = expectation(packet, w, slice);
        if (step(packet, w, slice, word, now, why)) begin
          if (first_alive < 0) first_alive = w;
        end else begin
          packet.alive[w] = 0;
          if (reason == "") reason = why;
        end
      end
      if (first_alive < 0) begin
        fail($sformatf("slice %0d copy %0d of %s is wrong: seen %s; expected %s (%s)", slice,
                       packet.copies[slice].size() - 1, packet.text(), copy_text(word), expected, reason));
        packet.failed = 1;
      end
    endfunction

    // open the next node of a walk in a slice
    function bit open_node(mre_packet packet, int w, int slice, realtime now);
      mre_progress progress;
      mre_walk walk;
      realtime limit;
      progress = packet.progress[w * SLICES + slice];
      walk = packet.walks[w];
      limit = packet.lookup_end(now);
      progress.open = 1;
      progress.seen = '0;
      progress.last_port = -1;
      return model.candidates(slice, walk.nodes[progress.node], walk.dropped[progress.node], packet.desc,
                              packet.accepted, limit, progress.masks, progress.vlans);
    endfunction

    // a node may end with the ports seen so far
    function bit closes(mre_progress progress);
      foreach (progress.masks[k]) if (progress.masks[k] == progress.seen) return 1;
      return 0;
    endfunction

    function bit fits(mre_packet packet, int w, int slice, logic [COPY_W-1:0] word);
      mre_progress progress;
      logic [63:0] node;
      logic [15:0] masks[$];
      logic [11:0] vlans[$];
      logic [15:0] skipped;
      int port;
      progress = packet.progress[w * SLICES + slice];
      node = packet.walks[w].nodes[progress.node];
      port = int'(word[COPY_PORT_LSB +: 4]);
      if (int'(word[COPY_L3_IF_LSB +: IF_W]) != node_l3_if(node)) return 0;
      if (int'(word[COPY_REP_ID_LSB +: REP_ID_W]) != node_rep_id(node)) return 0;
      if (port <= progress.last_port) return 0;
      skipped = '0;
      for (int p = progress.last_port + 1; p < port; p++) skipped[p] = 1'b1;
      foreach (progress.masks[k]) begin
        if (progress.masks[k][port] && progress.vlans[k] == word[COPY_VLAN_LSB +: VLAN_W] &&
            (progress.masks[k] & skipped) == 0) begin
          masks.push_back(progress.masks[k]);
          vlans.push_back(progress.vlans[k]);
        end
      end
      if (masks.size() == 0) return 0;
      progress.masks = masks;
      progress.vlans = vlans;
      progress.seen[port] = 1'b1;
      progress.last_port = port;
      return 1;
    endfunction

    function bit step(mre_packet packet, int w, int slice, logic [COPY_W-1:0] word, realtime now,
                      output string why);
      mre_progress progress;
      progress = packet.progress[w * SLICES + slice];
      why = "";
      forever begin
        if (!progress.open) begin
          if (progress.node >= packet.walks[w].nodes.size()) begin
            why = "copy after the end of the list";
            return 0;
          end
          if (!open_node(packet, w, slice, now)) begin
            why = "table entry never written";
            return 0;
          end
        end
        if (fits(packet, w, slice, word)) return 1;
        if (!closes(progress)) begin
          why = $sformatf("list node %0d is not complete", progress.node);
          return 0;
        end
        progress.node++;
        progress.open = 0;
      end
    endfunction

    function bit close_all(mre_packet packet, int w, int slice, realtime now, output string why);
      mre_progress progress;
      progress = packet.progress[w * SLICES + slice];
      why = "";
      forever begin
        if (!progress.open) begin
          if (progress.node >= packet.walks[w].nodes.size()) return 1;
          if (!open_node(packet, w, slice, now)) begin
            why = "table entry never written";
            return 0;
          end
        end
        if (!closes(progress)) begin
          why = $sformatf("list node %0d still owes %s", progress.node, expectation(packet, w, slice));
          return 0;
        end
        progress.node++;
        progress.open = 0;
      end
    endfunction

    // the next copy that a walk expects in a slice, for messages
    function string expectation(mre_packet packet, int w, int slice);
      mre_progress progress;
      mre_walk walk;
      progress = packet.progress[w * SLICES + slice];
      walk = packet.walks[w];
      if (progress.node >= walk.nodes.size()) return "no further copy";
      if (!progress.open) begin
        return $sformatf("the first copy of list node %0d (l3_if %03h rep_id %04h)", progress.node,
                         node_l3_if(walk.nodes[progress.node]), node_rep_id(walk.nodes[progress.node]));
      end
      foreach (progress.masks[k]) begin
        for (int p = progress.last_port + 1; p < 16; p++) begin
          if (progress.masks[k][p]) begin
            return $sformatf("list node %0d: %s", progress.node,
                             copy_text(make_copy(packet.desc, p, walk.nodes[progress.node], int'(progress.vlans[k]))));
          end
        end
      end
      return $sformatf("the first copy after list node %0d", progress.node);
    endfunction

    function void retire();
      while (packets.size() > 0) begin
        mre_packet packet;
        bit done;
        packet = packets[0];
        done = packet.is_released;
        for (int s = 0; s < SLICES; s++) done &= packet.finished[s];
        if (!done) break;
        if (!packet.failed && packet.release_count != packet.copy_total()) begin
          fail($sformatf("release of %s counts %0d copies, %0d were sent", packet.text(), packet.release_count,
                         packet.copy_total()));
        end
        void'(packets.pop_front());
        retired++;
        release_next--;
        for (int s = 0; s < SLICES; s++) slice_next[s]--;
      end
    endfunction

    // end of traffic: every copy and release has appeared
    function void drain(realtime now);
      for (int s = 0; s < SLICES; s++) begin
        for (int i = slice_next[s]; i < packets.size(); i++) finish(packets[i], s, now);
        slice_next[s] = packets.size();
      end
      foreach (packets[i]) begin
        if (!packets[i].is_released) fail($sformatf("%s got no release", packets[i].text()));
      end
      retire();
      if (model.problem != "") fail($sformatf("testbench problem: %s", model.problem));
    endfunction

    // core reset: packets in flight are dropped, with their remaining copies
    function void flush();
      foreach (packets[i]) if (!packets[i].is_released) dropped++;
      packets.delete();
      release_next = 0;
      for (int s = 0; s < SLICES; s++) slice_next[s] = 0;
    endfunction

    function void fence_issued(realtime now);
      foreach (packets[i]) if (packets[i].accepted < now) packets[i].covered = 1;
    endfunction

    function void fence_cleared(realtime now);
      foreach (packets[i]) begin
        if (packets[i].covered && packets[i].fence_limit > now) packets[i].fence_limit = now;
        packets[i].covered = 0;
      end
    endfunction
  endclass

endpackage
