package agu_model_pkg;

  typedef struct packed {
    logic [47:0] base;
    logic [13:0] stride;
    logic [31:0] records;
    logic swizzle;
    logic [1:0] index_code;
    logic [1:0] size_code;
  } desc_t;

  typedef struct packed {
    logic [40:0] line;
    logic [31:0] lanes;
    logic [223:0] offset;
    logic [31:0] zero;
    logic [1:0] size;
    logic store;
    logic [7:0] tag;
    logic first;
    logic last;
    logic split;
  } request_t;

  typedef struct packed {
    logic [47:0] addr;
    logic in_range;
    logic straddle;
  } lane_t;

  function automatic desc_t decode_desc(logic [127:0] data);
    desc_t d;
    d.base = data[47:0];
    d.stride = data[61:48];
    d.records = data[93:62];
    d.swizzle = data[94];
    d.index_code = data[96:95];
    d.size_code = data[98:97];
    return d;
  endfunction

  function automatic int unsigned index_stride(desc_t d);
    return 32'd8 << d.index_code;
  endfunction

  function automatic int unsigned elem_size(desc_t d);
    return 32'd2 << d.size_code;
  endfunction

  function automatic lane_t lane_model(desc_t d, logic [31:0] index, logic [31:0] offset, logic [11:0] imm,
                                       logic [31:0] soffset);
    lane_t result;
    logic [95:0] sb;
    logic [95:0] idx;
    logic [95:0] off;
    logic [95:0] stride;
    logic [95:0] is;
    logic [95:0] es;
    logic [95:0] sum;
    logic [95:0] records;
    logic raw;

    raw = (d.stride == 14'd0);
    sb = 96'(d.base) + 96'(soffset);
    idx = raw ? 96'd0 : 96'(index);
    off = 96'(offset) + 96'(imm);
    stride = 96'(d.stride);
    is = 96'(index_stride(d));
    es = 96'(elem_size(d));
    records = 96'(d.records);

    if (d.swizzle)
      sum = sb + ((idx / is) * stride + (off / es) * es) * is + (idx % is) * es + off % es;
    else
      sum = sb + idx * stride + off;
    result.addr = sum[47:0];

    if (raw)
      result.in_range = (off < records);
    else
      result.in_range = (idx < records) && (off < stride);

    result.straddle = (96'(sum[6:0]) + es > 96'd128);
    return result;
  endfunction

  // out-of-range lanes with the mask bit set
  function automatic logic [31:0] oor_lanes(desc_t d, logic [1023:0] index, logic [1023:0] offset,
                                            logic [31:0] mask, logic [11:0] imm, logic [31:0] soffset);
    logic [31:0] result;
    lane_t lane;
    result = '0;
    for (int l = 0; l < 32; l++) begin
      lane = lane_model(d, index[32*l +: 32], offset[32*l +: 32], imm, soffset);
      result[l] = mask[l] & ~lane.in_range;
    end
    return result;
  endfunction

  function automatic void coalesce(desc_t d, logic [1023:0] index, logic [1023:0] offset, logic [31:0] mask,
                                   logic [11:0] imm, logic [31:0] soffset, logic store, logic [7:0] tag,
                                   ref request_t q[$]);
    lane_t lanes[32];
    logic [31:0] live;
    logic [31:0] zero;
    request_t run[$];
    request_t request;
    int last_lane;

    for (int l = 0; l < 32; l++) begin
      lanes[l] = lane_model(d, index[32*l +: 32], offset[32*l +: 32], imm, soffset);
      live[l] = mask[l] & lanes[l].in_range;
    end
    zero = store ? 32'd0 : (mask & ~live);

    // group live lanes into runs
    last_lane = -1;
    for (int l = 0; l < 32; l++) begin
      if (!live[l])
        continue;
      if (run.size() != 0 && last_lane == l - 1 && !lanes[l].straddle && !run[$].split
          && run[$].line == lanes[l].addr[47:7]) begin
        run[$].lanes[l] = 1'b1;
        run[$].offset[7*l +: 7] = lanes[l].addr[6:0];
      end else begin
        request = '0;
        request.line = lanes[l].addr[47:7];
        request.lanes[l] = 1'b1;
        request.offset[7*l +: 7] = lanes[l].addr[6:0];
        request.split = lanes[l].straddle;
        run.push_back(request);
      end
      last_lane = l;
    end

    // empty request
    if (run.size() == 0) begin
      request = '0;
      run.push_back(request);
    end

    foreach (run[r]) begin
      run[r].size = d.size_code;
      run[r].store = store;
      run[r].tag = tag;
      run[r].zero = (r == 0) ? zero : 32'd0;
      run[r].first = (r == 0);
      run[r].last = (r == run.size() - 1);
      q.push_back(run[r]);
    end
  endfunction

  // zero lanes of a load, 0 for a store
  function automatic int unsigned count_zero(desc_t d, logic [1023:0] index, logic [1023:0] offset,
                                             logic [31:0] mask, logic [11:0] imm, logic [31:0] soffset,
                                             logic store);
    if (store)
      return 0;
    return $countones(oor_lanes(d, index, offset, mask, imm, soffset));
  endfunction

  // dropped lanes of a store, 0 for a load
  function automatic int unsigned count_dropped(desc_t d, logic [1023:0] index, logic [1023:0] offset,
                                                logic [31:0] mask, logic [11:0] imm, logic [31:0] soffset,
                                                logic store);
    if (!store)
      return 0;
    return $countones(oor_lanes(d, index, offset, mask, imm, soffset));
  endfunction

endpackage
