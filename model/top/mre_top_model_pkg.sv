// Kasungu-MRE transaction model

package mre_top_model_pkg;

  import mre_pkg::*;

  localparam int SLICES = 4;
  localparam int WALK_LIMIT = 2048;
  localparam int MAX_WALKS = 32;
  localparam realtime NEVER = 1.0e15;

  typedef enum int {
    TABLE_HEAD,
    TABLE_NODE,
    TABLE_INTERFACE,
    TABLE_ENABLE
  } table_e;

  // descriptor fields
  function automatic logic [DESC_W-1:0] make_descriptor(int handle, int length, int src_port, int ingress, int group);
    logic [DESC_W-1:0] desc;
    desc = '0;
    desc[DESC_HANDLE_LSB +: HANDLE_W] = handle[HANDLE_W-1:0];
    desc[DESC_LENGTH_LSB +: LENGTH_W] = length[LENGTH_W-1:0];
    desc[DESC_SRC_PORT_LSB +: PORT_W] = src_port[PORT_W-1:0];
    desc[DESC_INGRESS_LSB +: IF_W] = ingress[IF_W-1:0];
    desc[DESC_GROUP_LSB +: GROUP_W] = group[GROUP_W-1:0];
    return desc;
  endfunction

  function automatic int desc_handle(logic [DESC_W-1:0] desc);
    return int'(desc[DESC_HANDLE_LSB +: HANDLE_W]);
  endfunction

  function automatic int desc_src_port(logic [DESC_W-1:0] desc);
    return int'(desc[DESC_SRC_PORT_LSB +: PORT_W]);
  endfunction

  function automatic int desc_ingress(logic [DESC_W-1:0] desc);
    return int'(desc[DESC_INGRESS_LSB +: IF_W]);
  endfunction

  function automatic int desc_group(logic [DESC_W-1:0] desc);
    return int'(desc[DESC_GROUP_LSB +: GROUP_W]);
  endfunction

  // group head entry
  function automatic logic [31:0] make_head(int head, bit valid, bit corrupt = 0, logic [18:0] spare = '0);
    logic [31:0] entry;
    entry = '0;
    entry[HEAD_PTR_LSB +: NODE_W] = head[NODE_W-1:0];
    entry[HEAD_VALID_BIT] = valid;
    entry[HEAD_PARITY_BIT] = ^entry[HEAD_VALID_BIT:0] ^ corrupt;
    entry[31:13] = spare;
    return entry;
  endfunction

  function automatic bit head_parity_ok(logic [63:0] entry);
    return ^entry[HEAD_PARITY_BIT:0] == 1'b0;
  endfunction

  // node entry
  function automatic logic [63:0] make_node(bit last, int next, bit hairpin, int l3_if, int rep_id,
                                            bit corrupt = 0, logic [21:0] spare = '0);
    logic [63:0] entry;
    entry = '0;
    entry[NODE_LAST_BIT] = last;
    entry[NODE_NEXT_LSB +: NODE_W] = next[NODE_W-1:0];
    entry[NODE_HAIRPIN_BIT] = hairpin;
    entry[NODE_L3_IF_LSB +: IF_W] = l3_if[IF_W-1:0];
    entry[NODE_REP_ID_LSB +: REP_ID_W] = rep_id[REP_ID_W-1:0];
    entry[NODE_PARITY_BIT] = ^entry[63:NODE_PARITY_BIT+1] ^ corrupt;
    entry[21:0] = spare;
    return entry;
  endfunction

  function automatic bit node_parity_ok(logic [63:0] entry);
    return ^entry[63:NODE_PARITY_BIT] == 1'b0;
  endfunction

  function automatic int node_next(logic [63:0] entry);
    return int'(entry[NODE_NEXT_LSB +: NODE_W]);
  endfunction

  function automatic int node_l3_if(logic [63:0] entry);
    return int'(entry[NODE_L3_IF_LSB +: IF_W]);
  endfunction

  function automatic int node_rep_id(logic [63:0] entry);
    return int'(entry[NODE_REP_ID_LSB +: REP_ID_W]);
  endfunction

  // interface entry
  function automatic logic [31:0] make_interface(logic [15:0] bitmap, int vlan, bit valid, bit corrupt = 0,
                                                 logic [1:0] spare = '0);
    logic [31:0] entry;
    entry = '0;
    entry[IF_BITMAP_LSB +: BITMAP_W] = bitmap;
    entry[IF_VLAN_LSB +: VLAN_W] = vlan[VLAN_W-1:0];
    entry[IF_VALID_BIT] = valid;
    entry[IF_PARITY_BIT] = ^entry[IF_VALID_BIT:0] ^ corrupt;
    entry[31:30] = spare;
    return entry;
  endfunction

  function automatic bit interface_parity_ok(logic [63:0] entry);
    return ^entry[IF_PARITY_BIT:0] == 1'b0;
  endfunction

  // copy word
  function automatic logic [COPY_W-1:0] make_copy(logic [DESC_W-1:0] desc, int port, logic [63:0] node, int vlan);
    logic [COPY_W-1:0] copy;
    copy = '0;
    copy[COPY_PORT_LSB +: 4] = port[3:0];
    copy[COPY_HANDLE_LSB +: HANDLE_W] = desc[DESC_HANDLE_LSB +: HANDLE_W];
    copy[COPY_LENGTH_LSB +: LENGTH_W] = desc[DESC_LENGTH_LSB +: LENGTH_W];
    copy[COPY_SRC_PORT_LSB +: PORT_W] = desc[DESC_SRC_PORT_LSB +: PORT_W];
    copy[COPY_INGRESS_LSB +: IF_W] = desc[DESC_INGRESS_LSB +: IF_W];
    copy[COPY_L3_IF_LSB +: IF_W] = node[NODE_L3_IF_LSB +: IF_W];
    copy[COPY_VLAN_LSB +: VLAN_W] = vlan[VLAN_W-1:0];
    copy[COPY_REP_ID_LSB +: REP_ID_W] = node[NODE_REP_ID_LSB +: REP_ID_W];
    return copy;
  endfunction

  function automatic string copy_text(logic [COPY_W-1:0] copy);
    return $sformatf("port %0d handle %05h length %0d src %0d ingress %03h l3_if %03h vlan %03h rep_id %04h",
                     copy[COPY_PORT_LSB +: 4], copy[COPY_HANDLE_LSB +: HANDLE_W],
                     copy[COPY_LENGTH_LSB +: LENGTH_W], copy[COPY_SRC_PORT_LSB +: PORT_W],
                     copy[COPY_INGRESS_LSB +: IF_W], copy[COPY_L3_IF_LSB +: IF_W],
                     copy[COPY_VLAN_LSB +: VLAN_W], copy[COPY_REP_ID_LSB +: REP_ID_W]);
  endfunction

  // Writes to one table entry, in issue order. A write is possible from its address phase and
  // certain for a lookup that starts after its response; done stays NEVER for one that may
  // or may not have taken effect.
  class mre_entry_log;
    logic [63:0] value[$];
    realtime issued[$];
    realtime done[$];

    function int add(logic [63:0] entry, realtime now);
      value.push_back(entry);
      issued.push_back(now);
      done.push_back(NEVER);
      return value.size() - 1;
    endfunction

    function void finish(int token, realtime now);
      done[token] = now;
    endfunction

    // collect the values that a lookup between first_time and last_time may return
    function bit window(realtime first_time, realtime last_time, ref logic [63:0] values[$]);
      int first;
      int last;
      first = -1;
      last = -1;
      values.delete();
      for (int i = 0; i < value.size(); i++) begin
        if (done[i] < first_time) first = i;
        if (issued[i] <= last_time) last = i;
      end
      if (first < 0) return 0;
      for (int i = first; i <= last; i++) begin
        bit known;
        known = 0;
        foreach (values[k]) if (values[k] == value[i]) known = 1;
        if (!known) values.push_back(value[i]);
      end
      return 1;
    endfunction
  endclass

  // One possible walk of a packet's list
  class mre_walk;
    logic [63:0] nodes[$];
    bit dropped[$];
    bit head_invalid;
    bit head_error;
    bit node_error;
    bit limit_error;

    function mre_walk clone();
      mre_walk other;
      other = new;
      other.nodes = nodes;
      other.dropped = dropped;
      other.head_invalid = head_invalid;
      other.head_error = head_error;
      other.node_error = node_error;
      other.limit_error = limit_error;
      return other;
    endfunction
  endclass

  class mre_top_model;
    mre_entry_log heads[int];
    mre_entry_log nodes[int];
    mre_entry_log interfaces[int];
    mre_entry_log enables[int];
    bit hairpin_rule;
    int walk_generation;
    realtime walk_issue[$];
    string problem;

    function new(bit hairpin_rule);
      this.hairpin_rule = hairpin_rule;
      walk_generation = 0;
      problem = "";
    endfunction

    function mre_entry_log entry(table_e kind, int slice, int index);
      int key;
      key = slice * 4096 + index;
      case (kind)
        TABLE_HEAD: begin
          if (!heads.exists(index)) heads[index] = new;
          return heads[index];
        end
        TABLE_NODE: begin
          if (!nodes.exists(index)) nodes[index] = new;
          return nodes[index];
        end
        TABLE_INTERFACE: begin
          if (!interfaces.exists(key)) interfaces[key] = new;
          return interfaces[key];
        end
        default: begin
          if (!enables.exists(slice)) enables[slice] = new;
          return enables[slice];
        end
      endcase
    endfunction

    function void note_problem(string text);
      if (problem == "") problem = text;
    endfunction

    function int begin_write(table_e kind, int slice, int index, logic [63:0] value, realtime now);
      if (kind == TABLE_HEAD || kind == TABLE_NODE) begin
        walk_generation++;
        walk_issue.push_back(now);
      end
      return entry(kind, slice, index).add(value, now);
    endfunction

    function void finish_write(table_e kind, int slice, int index, int token, realtime now);
      entry(kind, slice, index).finish(token, now);
    endfunction

    // Clear every port enable, as a core reset does
    function void core_reset(realtime now);
      for (int s = 0; s < SLICES; s++) begin
        int token;
        token = begin_write(TABLE_ENABLE, s, 0, 0, now);
        finish_write(TABLE_ENABLE, s, 0, token, now);
      end
    endfunction

    function bit possible(table_e kind, int slice, int index, realtime first_time, realtime last_time,
                          ref logic [63:0] values[$]);
      if (entry(kind, slice, index).window(first_time, last_time, values)) return 1;
      note_problem($sformatf("a lookup may read %s entry %0d of slice %0d before it was written",
                             kind.name(), index, slice));
      return 0;
    endfunction

    // values a register read returns now
    function void current(table_e kind, int slice, int index, realtime now, ref logic [63:0] values[$]);
      void'(entry(kind, slice, index).window(now, now, values));
    endfunction

    // append a node to a walk; return 1 when the walk goes on after it
    function bit extend(mre_walk walk, logic [63:0] node, int ingress);
      if (!node_parity_ok(node)) begin
        walk.node_error = 1;
        return 0;
      end
      walk.nodes.push_back(node);
      walk.dropped.push_back(hairpin_rule && node_l3_if(node) == ingress && !node[NODE_HAIRPIN_BIT]);
      return !node[NODE_LAST_BIT];
    endfunction

    // Every walk that a packet may take when its lookups fall between first_time and last_time
    function void walk(logic [DESC_W-1:0] desc, realtime first_time, realtime last_time, ref mre_walk walks[$]);
      logic [63:0] values[$];
      mre_walk pending[$];
      int pending_node[$];
      int ingress;

      walks.delete();
      ingress = desc_ingress(desc);

      // group head
      if (!possible(TABLE_HEAD, 0, desc_group(desc), first_time, last_time, values)) begin
        mre_walk empty;
        empty = new;
        walks.push_back(empty);
        return;
      end
      foreach (values[i]) begin
        mre_walk start;
        start = new;
        start.head_error = !head_parity_ok(values[i]);
        start.head_invalid = start.head_error || !values[i][HEAD_VALID_BIT];
        if (start.head_invalid) begin
          walks.push_back(start);
        end else begin
          pending.push_back(start);
          pending_node.push_back(int'(values[i][HEAD_PTR_LSB +: NODE_W]));
        end
      end

      // list, branching where a node may hold more than one value
      while (pending.size() > 0) begin
        mre_walk current_walk;
        int node;
        current_walk = pending.pop_back();
        node = pending_node.pop_back();
        forever begin
          if (current_walk.nodes.size() == WALK_LIMIT) begin
            current_walk.limit_error = 1;
            walks.push_back(current_walk);
            break;
          end
          if (!possible(TABLE_NODE, 0, node, first_time, last_time, values)) begin
            walks.push_back(current_walk);
            break;
          end
          for (int i = 1; i < values.size(); i++) begin
            mre_walk branch;
            branch = current_walk.clone();
            if (extend(branch, values[i], ingress)) begin
              pending.push_back(branch);
              pending_node.push_back(node_next(values[i]));
            end else begin
              walks.push_back(branch);
            end
          end
          if (!extend(current_walk, values[0], ingress)) begin
            walks.push_back(current_walk);
            break;
          end
          node = node_next(values[0]);
        end
        if (walks.size() + pending.size() > MAX_WALKS) begin
          note_problem("too many possible walks for one packet");
          return;
        end
      end
    endfunction

    // Port masks and VLANs that one node may give in one slice
    function bit candidates(int slice, logic [63:0] node, bit dropped, logic [DESC_W-1:0] desc,
                            realtime first_time, realtime last_time,
                            ref logic [15:0] masks[$], ref logic [11:0] vlans[$]);
      logic [63:0] entries[$];
      logic [63:0] enables_now[$];
      int src_port;

      masks.delete();
      vlans.delete();
      if (dropped) begin
        masks.push_back('0);
        vlans.push_back('0);
        return 1;
      end
      if (!possible(TABLE_INTERFACE, slice, node_l3_if(node), first_time, last_time, entries)) return 0;
      if (!possible(TABLE_ENABLE, slice, 0, first_time, last_time, enables_now)) return 0;
      src_port = desc_src_port(desc);

      foreach (entries[i]) begin
        foreach (enables_now[j]) begin
          logic [15:0] mask;
          logic [11:0] vlan;
          bit known;
          mask = '0;
          vlan = '0;
          if (entries[i][IF_VALID_BIT] && interface_parity_ok(entries[i])) begin
            mask = entries[i][IF_BITMAP_LSB +: BITMAP_W] & enables_now[j][15:0];
            if (src_port / 16 == slice) mask[src_port % 16] = 1'b0;
          end
          if (mask != 0) vlan = entries[i][IF_VLAN_LSB +: VLAN_W];
          known = 0;
          foreach (masks[k]) if (masks[k] == mask && vlans[k] == vlan) known = 1;
          if (!known) begin
            masks.push_back(mask);
            vlans.push_back(vlan);
          end
        end
      end
      return 1;
    endfunction
  endclass

endpackage
