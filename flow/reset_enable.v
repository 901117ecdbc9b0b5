module \$_SDFFE_PP0P_ (
  input  C,
  input  R,
  input  E,
  input  D,
  output Q
);

  \$_DFFE_PP_ _TECHMAP_REPLACE_ (
    .C (C),
    .E (E | R),
    .D (D & ~R),
    .Q (Q)
  );

endmodule

module \$_SDFFE_PP0N_ (
  input  C,
  input  R,
  input  E,
  input  D,
  output Q
);

  \$_DFFE_PP_ _TECHMAP_REPLACE_ (
    .C (C),
    .E (~E | R),
    .D (D & ~R),
    .Q (Q)
  );

endmodule

module \$_SDFFE_PP1P_ (
  input  C,
  input  R,
  input  E,
  input  D,
  output Q
);

  \$_DFFE_PP_ _TECHMAP_REPLACE_ (
    .C (C),
    .E (E | R),
    .D (D | R),
    .Q (Q)
  );

endmodule

module \$_SDFFE_PP1N_ (
  input  C,
  input  R,
  input  E,
  input  D,
  output Q
);

  \$_DFFE_PP_ _TECHMAP_REPLACE_ (
    .C (C),
    .E (~E | R),
    .D (D | R),
    .Q (Q)
  );

endmodule

module \$_SDFFE_PN0P_ (
  input  C,
  input  R,
  input  E,
  input  D,
  output Q
);

  \$_DFFE_PP_ _TECHMAP_REPLACE_ (
    .C (C),
    .E (E | ~R),
    .D (D & R),
    .Q (Q)
  );

endmodule

module \$_SDFFE_PN0N_ (
  input  C,
  input  R,
  input  E,
  input  D,
  output Q
);

  \$_DFFE_PP_ _TECHMAP_REPLACE_ (
    .C (C),
    .E (~E | ~R),
    .D (D & R),
    .Q (Q)
  );

endmodule

module \$_SDFFE_PN1P_ (
  input  C,
  input  R,
  input  E,
  input  D,
  output Q
);

  \$_DFFE_PP_ _TECHMAP_REPLACE_ (
    .C (C),
    .E (E | ~R),
    .D (D | ~R),
    .Q (Q)
  );

endmodule

module \$_SDFFE_PN1N_ (
  input  C,
  input  R,
  input  E,
  input  D,
  output Q
);

  \$_DFFE_PP_ _TECHMAP_REPLACE_ (
    .C (C),
    .E (~E | ~R),
    .D (D | ~R),
    .Q (Q)
  );

endmodule

module \$_SDFFCE_PP0P_ (
  input  C,
  input  R,
  input  E,
  input  D,
  output Q
);

  \$_DFFE_PP_ _TECHMAP_REPLACE_ (
    .C (C),
    .E (E),
    .D (D & ~R),
    .Q (Q)
  );

endmodule

module \$_SDFFCE_PP0N_ (
  input  C,
  input  R,
  input  E,
  input  D,
  output Q
);

  \$_DFFE_PP_ _TECHMAP_REPLACE_ (
    .C (C),
    .E (~E),
    .D (D & ~R),
    .Q (Q)
  );

endmodule

module \$_SDFFCE_PP1P_ (
  input  C,
  input  R,
  input  E,
  input  D,
  output Q
);

  \$_DFFE_PP_ _TECHMAP_REPLACE_ (
    .C (C),
    .E (E),
    .D (D | R),
    .Q (Q)
  );

endmodule

module \$_SDFFCE_PP1N_ (
  input  C,
  input  R,
  input  E,
  input  D,
  output Q
);

  \$_DFFE_PP_ _TECHMAP_REPLACE_ (
    .C (C),
    .E (~E),
    .D (D | R),
    .Q (Q)
  );

endmodule

module \$_SDFFCE_PN0P_ (
  input  C,
  input  R,
  input  E,
  input  D,
  output Q
);

  \$_DFFE_PP_ _TECHMAP_REPLACE_ (
    .C (C),
    .E (E),
    .D (D & R),
    .Q (Q)
  );

endmodule

module \$_SDFFCE_PN0N_ (
  input  C,
  input  R,
  input  E,
  input  D,
  output Q
);

  \$_DFFE_PP_ _TECHMAP_REPLACE_ (
    .C (C),
    .E (~E),
    .D (D & R),
    .Q (Q)
  );

endmodule

module \$_SDFFCE_PN1P_ (
  input  C,
  input  R,
  input  E,
  input  D,
  output Q
);

  \$_DFFE_PP_ _TECHMAP_REPLACE_ (
    .C (C),
    .E (E),
    .D (D | ~R),
    .Q (Q)
  );

endmodule

module \$_SDFFCE_PN1N_ (
  input  C,
  input  R,
  input  E,
  input  D,
  output Q
);

  \$_DFFE_PP_ _TECHMAP_REPLACE_ (
    .C (C),
    .E (~E),
    .D (D | ~R),
    .Q (Q)
  );

endmodule
