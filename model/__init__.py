from model.edp_model import Case, Word, ModeSettings, analyse_shot, run_case
