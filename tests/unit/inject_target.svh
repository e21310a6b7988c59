  // flip of the injector target: bit 4k+j of the coefficient, bit i of the exponent, or with control the sign
  // (index 0) and the class bits (1 and 2), field then ignored; with port the bit res_data[index] of the port
  // register, control and field then ignored
  task automatic set_target(logic fmt, logic port, logic control, logic field, int index);
    inj_fmt = fmt;
    inj_port = port;
    inj_control = control;
    inj_field = field;
    inj_index = 8'(index);
    flip_coef = '0;
    flip_exp = '0;
    flip_sign = 1'b0;
    flip_kind = 2'b00;
    flip_port = 1'b0;
    if (port) begin
      flip_port = index < (fmt ? 128 : 64);
    end else if (control) begin
      flip_sign = index == 0;
      flip_kind = {index == 2, index == 1};
    end else begin
      if (!field && index < (fmt ? 136 : 64)) flip_coef[index] = 1'b1;
      if (field && index < (fmt ? 14 : 10)) flip_exp[index] = 1'b1;
    end
  endtask
