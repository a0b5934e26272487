# The key buffers against the east edge from the south, into the stream
# group.
set macro_groups {
  {stream east north {
    {g_stab.u_stab0 g_stab.u_stab1}
    {g_stab.u_stab2 g_stab.u_stab3}
    {g_state.u_state g_state.u_count}
  }}
  {key east south {
    {u_kbuf2 u_kbuf3}
    {u_kbuf0 u_kbuf1}
  }}
}
